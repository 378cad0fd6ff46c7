# Ventnor-AGU

Ventnor-AGU is the address generation cluster of each core: it forms the virtual
addresses of up to four loads and two stores a cycle, predicts each load's way and
bank from a micro-tag table held in eight SRAM macros, arbitrates the four load lanes
over the twelve banks of the L1 data cache and replays what loses or mispredicts. It
is one flat block, `ventnor_agu`, in ASAP7 at 900 MHz. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed block, 201 x 101 um core, macros at the south, signal wires on M4 to M7](doc/images/routed.png)

The block is **not signed off**. It is placed, clock-tree built, routed and streamed to
GDS, and the whole sign-off run in both modes has been made on it (run P14,
[runs/p14_rebuild_signoff.rst](runs/p14_rebuild_signoff.rst), the flow of commit
44ad736 rebuilt from a clean build folder). Its verdict is SIGNOFF FAIL: 22 checks pass,
among them routing, DRC, LVS, IR drop, power, the gate-level, equivalence and RTL
checks. Setup misses by 14.1 ps on ten paths into the port adders, hold by 7.9 ps at FF
on scan-shift paths, and 656 ports have no port buffer. The timing audits behind sdc,
clocks, constrained and exceptions had not finished after the command's 60 minutes, so
those four checks were not judged; the configuration now allows twice that. Every miss
stands in `signoff/pending` with its figure. The flow at the head of `main` is the next
route's (run P15, judged at global route): control pins in the middle of each issue
group, a buffer on every data port and a second hold round, which gave -9.0 ps setup and
+5.0 ps hold at global route.

## Targets and results

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Core clock `clk`, 900 MHz, SS, 5% OCV, 33 ps uncertainty | setup slack >= 0 | -14.1 ps on 10 of 19,045 endpoints (TNS -68.8 ps), issue operands into the stage-B adders; listed in `signoff/pending` | 44ad736, P14 (sign-off) |
| Hold at FF and TT, 8 ps uncertainty | hold slack >= 0 | -7.9 ps at FF on 49 endpoints and -1.5 ps at TT on 4, mostly direct scan connections; met at SS; listed in `signoff/pending` | 44ad736, P14 (sign-off) |
| AXI clock `axi_clk`, 450 MHz | setup slack >= 0 | met, +238.3 ps after the ECO (flow timer, extracted) | 44ad736, P14 |
| Sustained bank-uniform load rate | >= 3.0 loads a cycle | 3.460 (testbench workload), 3.462 (reference model) | c30949b, `test=workload`; `python3 model/load_rate.py` |
| Load rate at `RQ_DEPTH` 16 and 48 | >= 3.0 | 3.460 and 3.460 | this commit, `tests/load_rate/run.sh` |
| Issue to cache latency | at most five cycles | four cycles (sign-off figure `bench_issue_latency` 4) | 44ad736, P14 |
| Placed cells | about 48,000 | 47,414 placed; 53,376 routed, of which 4,029 hold cells after the tree and 331 at global route | 44b47c1 P4; 44ad736, P14 |
| Outline, starting utilization | 2:1, 45% | core 201.42 x 100.71 um, 44.9% at floorplan, 50% routed | 44b47c1; 44ad736, P14 |
| Pin edges, macro pairs, M7 reservation, 16 scan chains | as specified | `scripts/check_floorplan.tcl` passes on the final database; scan shift through all 16 chains passes on it (15 clk chains of 589 and 590 flops, 61 on axi_clk) | 44ad736, P14; `tests/scan/run.sh` |
| SLVT share | at most 25% of cells | 4.0% (2,121 of 53,384) | 44ad736, P14, `check_targets.py` |
| Signal layers | M1 to M7, a third of M7 reserved | no wire above M7, 1,072 of 3,215 M7 tracks reserved, no wire on them, and the abstract leaves exactly them open | 44ad736, P14, `check_targets.py` |
| Static IR drop | 3% per rail (block share 2%) | 1.41% on VDD and 1.42% on VSS at TT, macros at 1.5 mW each | 44ad736, P14 (sign-off) |
| Router markers, DRC, LVS | none | 0 after detailed routing; the sign-off's own checker finds no marker, open or short, and DRC and LVS pass | P14 |
| RTL coverage | 90% lines and branches | 100% and 100% (626 of 626 lines, 217 of 217 branches) | 44ad736, P14 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; both survivors proven equivalent to the frozen RTL by `make formal` | 44ad736, P14; `tests/formal/run.sh` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; slack and electrical fail as listed; sdc, clocks, constrained and exceptions stopped when the timing audit passed 60 minutes | 44ad736, P14; `runs/signoff.csv` |

The run records are in [runs/](runs/index.rst), and the design review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off function checks (lock, design, testbench, coverage, mutants)
beside the flow through global placement, the project's floorplan check, the early
sign-off on the placed database, the four-state reset check, the load-rate test at
`RQ_DEPTH` 16 and 48, the target check on its small cases, and the equivalence proofs
of the two mutants that survive the testbench (`make formal`,
[tests/formal/README.rst](tests/formal/README.rst)). Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make final` (fill, netlist, DEF, SPEF and GDS), `make views` (Liberty at SS and FF,
each in its own session, SPEF, SDC and the LEF abstract), `make doc-images`,
`make doc-routed-image`, and `make model` for the protocol models and the reference
model. `make signoff` rebuilds every stage from a clean checkout to GDS and views,
then runs the sign-off command and the project's own checks (scan shift through
every chain on the final database, the four-state reset check, the load-rate test
and `scripts/check_targets.py` for the SLVT share, the M7 reservation in the layout
and the abstract, and the block's 2% share of the IR drop). It takes about five
hours on 15 cores, most of it in detailed routing, and runs outside CI.

Tools the project needs, as installed on the build machine: the `signoff` command
(the project's sign-off, configured in `signoff/ventnor_agu.toml`), OpenROAD and
Yosys with `read_slang`, SymbiYosys with Yices, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform
under `$FLOW_HOME`, `rumur` (Debian package) for `make model`, and `xvfb-run` with
ImageMagick's `convert` for the pictures.

## Notes

- `RQ_DEPTH` is 16: synthesis gives 47,623 cells at 16 and 49,737 at 32, and 16 comes
  nearest the planned 48,000 placed cells with the same load rate.
- The locked limits give a planned size of 96,000 cells for the size check, twice the
  48,000 of the requirements. The project holds itself to the requirements' figure.
- The block takes 2% of the 3% IR-drop limit, the core grid the rest
  ([doc/integration.rst](doc/integration.rst)).

## RTL freeze

The RTL is frozen as it stands since commit 6127fec (no file under `rtl/` has changed
after it): 47,623 cells after synthesis and 47,414 placed, `RQ_DEPTH` 16. The outline
is fixed from that netlist at 45% utilization: die 205.74 x 105.03 um, core
201.42 x 100.71 um (373 rows), twice as wide as tall. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in runs/.
