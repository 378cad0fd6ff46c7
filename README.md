# Ventnor-AGU

Ventnor-AGU is the address generation cluster of each core: it forms the virtual
addresses of up to four loads and two stores a cycle, predicts each load's way and
bank from a micro-tag table held in eight SRAM macros, arbitrates the four load lanes
over the twelve banks of the L1 data cache and replays what loses or mispredicts. It
is one flat block, `ventnor_agu`, in ASAP7 at 900 MHz. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Placed block, 201 x 101 um core, macros at the south](doc/images/placed.png)

The block is **not signed off**. It is placed at full size with its clock trees and
globally routed without overflow. Setup misses by 57 ps after global route, because the
port registers behind clock gates are clocked 79 ps before the mean arrival that the
port budgets count from ([runs/p6_global_route.rst](runs/p6_global_route.rst)). A first
detailed route (P7) was stopped in its first pass, so there is no routed database, GDS or
set of hand-off views yet. Balancing the port registers' clocks, detailed routing, the
views and the whole sign-off run are the next work, and every target that they decide is
open below.

## Targets and results

| Target | Required | Measured | Commit, run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | setup slack >= 0 | placed +4.2 ps (ideal clocks); after the tree +1.2 ps; after global route -57.2 ps, TNS -749 ps | 44b47c1 P4; this commit's scripts P5, P6 |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | +2.0 ps after the tree, +2.7 ps after global route | P5, P6 |
| AXI clock `axi_clk`, 450 MHz | setup slack >= 0 | met in the same run (worst axi_clk path +235.9 ps) | 44b47c1, P4 |
| Sustained bank-uniform load rate | >= 3.0 loads a cycle | 3.460 (testbench workload), 3.462 (reference model) | c30949b, `test=workload`; `python3 model/load_rate.py` |
| Load rate at `RQ_DEPTH` 16 and 48 | >= 3.0 | 3.460 and 3.460 | f23893e, `tests/load_rate/run.sh` |
| Issue to cache latency | at most five cycles | four cycles (dc_ld valid in cycle t+4) | c30949b, `test=directed` exact check |
| Placed cells | about 48,000 | 47,414 placed at `RQ_DEPTH` 16; 52,922 after the tree with 4,028 hold buffers | 44b47c1 P4, P5 |
| Outline, starting utilization | 2:1, 45% | core 201.42 x 100.71 um, 44.9% at floorplan | 44b47c1, `make floorplan` |
| Pin edges, macro pairs, M7 reservation, 16 scan chains | as specified | `scripts/check_floorplan.tcl` passes on the placed database; scan shift through all 16 chains passes (15 clk chains of 589 and 590 flops, 61 on axi_clk) | 44b47c1 P4, `make scan` |
| SLVT share | at most 25% of cells | 0.5% | 44b47c1, P4 |
| Signal layers | M1 to M7, a third of M7 reserved | set in the flow, checked by `check_floorplan.tcl`; not routed yet | open |
| Static IR drop | 3% per rail (block share 2%) | not measured | open |
| RTL coverage | 90% lines and branches | 100% and 100% | c30949b, `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | c30949b, `signoff --only mutants` |
| Sign-off | SIGNOFF PASS | not run whole yet | open |

The run records are in [runs/](runs/index.rst), and the design review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off function checks (lock, design, testbench, coverage, mutants)
beside the flow through global placement, the project's floorplan check, the early
sign-off on the placed database, the four-state reset check and the load-rate test at
`RQ_DEPTH` 16 and 48. Other targets: `make synth`, `make floorplan`, `make place`,
`make doc-images`, and `make model` for the protocol models and the reference model
(outside CI).

Tools the project needs, as installed on the build machine: the `signoff` command
(the project's sign-off, configured in `signoff/ventnor_agu.toml`), OpenROAD and
Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform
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
