# Ventnor-AGU

Ventnor-AGU is the address generation cluster of each core: it forms the virtual
addresses of up to four loads and two stores a cycle, predicts each load's way and
bank from a micro-tag table held in eight SRAM macros, arbitrates the four load lanes
over the twelve banks of the L1 data cache and replays what loses or mispredicts. It
is one flat block, `ventnor_agu`, in ASAP7 at 900 MHz. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed block of run P22, 201 x 101 um core, macros at the south, signal wires on M4 to M7](doc/images/routed.png)

## Status

The **base revision is signed off**: run P22 gave `SIGNOFF PASS ventnor_agu: 28 passed`
in one whole sign-off run on its final database (19:05 to 19:48, 43 minutes,
[runs/p22_signoff.rst](runs/p22_signoff.rst)), and the project's own checks pass on
that database (scan shift through all 16 chains, the floorplan check, macro pin hold,
`scripts/check_targets.py`). Setup at SS is met with +1.8 ps, hold with +3.6 ps (FF),
the signal slew at SS with 319.8 ps against 320, and the routing check finds no
marker. Release 1.0 has not been made, since the ECO revision has no sign-off verdict
yet.

P22 is P21 F's database (P21 B's clean rebuild to detailed routing, the flavour
swaps of b23ce6c) with the routed ECO stages run again at 126565c. Those stages now
end with the router's own design rule check on the copied wires, with every wire near
them as a plain wire: their cropped scratch router holds the neighbouring wires as
special wiring and does not apply end-of-line rules against them, which left six
markers in P21 B and four in P21 F. On P21 F's hold stage the check found exactly the
sign-off's four markers and nothing else; in P22 it freed the held net, one more round
moved one wire, and the second check was clean.

Setup closed because global route now repairs twice. Run P21
([runs/p21_global_route.rst](runs/p21_global_route.rst)) found that the stage's first
repair reached -17.6 ps and the reroute of its changed nets in the crowded north-east
corner then cost 40 ps. A second full repair after the reroute ended the stage at
-21.9 ps (P21 B). Detailed routing took 2 h 7 min to 0 markers, the extraction read
-10.7 ps, and 25 SLVT swaps gave +1.6 ps
([runs/p21b_detailed_route.rst](runs/p21b_detailed_route.rst)). Sizing on the routed
database, for margin, stalls the router in that corner (P20 D, P20 E and P21 B,
[runs/p20e_setup_eco.rst](runs/p20e_setup_eco.rst)), so the setup ECO stage sizes
only failing endpoints, and so does the revision's repair stage since 8ed3d30.

The functional ECO revision is built on P22
([runs/p22_eco_revision.rst](runs/p22_eco_revision.rst)). Its netlist edit repeats
P20 C's (188 cells, 4 flops on an existing leaf, no base cell moved). The first route
of its 427 nets ended with 0 router markers, and the check then found 29 markers
between a routed and a held net, which the route of P20 C's revision
(runs/eco_revision_route.rst) could not have seen, and 20 on single routed nets that
the router did not report; one of those stands in P21 F's database too, whose sign-off
routing check did not find it, so the check now counts only markers between a routed
and a held net (7807c13). The second route, at twelve threads, took 65 minutes for its
nets and 9 for its repair stage, and both checks ended clean. On the flow's
extraction the revision misses setup by 1.1 ps on one endpoint (the enable of a
replay-queue clock gate behind the starvation mask) and meets hold with +4.0 ps.
`make eco-check` passes (one base instance moved, the new flops on an existing leaf,
scan shift through all 16 chains). Its sign-off run finds the same setup miss and
**4 LVS shorts** (9 short markers in its routing check): M2 wires of held nets cross the four new flops, which have M2
inside, and neither the ECO router, which holds every wire but those of the new
cells, nor its check, which counts markers between two nets, sees a held wire over a
new cell. Its sign-off verdict is SIGNOFF FAIL with 26 checks passed (goals pass: 1
base instance moved, latency four cycles); the misses stand in `signoff/pending`, and
the revision is not signed off.

`make signoff` has not been run as one command from a clean checkout. On this machine
the base alone takes about four hours to its final database (placement and tree
30 min, global route 30 min, detailed routing 2 h 7 min, ECO stages, finish and
views 45 min) and 43 minutes of sign-off (`make signoff-base`), and the revision
adds about two hours of routed stages and its own sign-off (`make signoff-eco`).

## Targets and results

Figures of the base revision come from P22's SIGNOFF PASS run (P21 B's stages to
detailed routing, flavour swaps of b23ce6c, ECO stages of 126565c) unless the row says
otherwise. The ECO revision's figures come from its build on P22 (the run of 9e56939 and
7807c13's check, runs/p22_eco_revision.rst); its sign-off run had not finished when
this table was written, so some of its timing figures are the flow's own; its sign-off
run then ended with SIGNOFF FAIL, 26 passed.

| Target | Required | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz, SS, 5% OCV, 33 ps uncertainty | setup slack >= 0 | met: +1.8 ps (`iss_ld0_base_src[0]` into `load[0].port.adder.base[12]`, `runs/excerpts/p22_worst_paths.txt`) | **missed**: -1.1 ps on 1 of 19,054 endpoints (enable of `replay_queue.store[12].register.gate`), in the sign-off run and on the flow's extraction | P22; ECO on P22 |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | hold slack >= 0 | met: +17.6, +8.7 and +3.6 ps | flow's extraction: +17.6 (SS) and +4.0 ps (FF) | P22; ECO on P22 |
| Signal slew, capacitance | Liberty and SDC limits | met: 319.8 ps at SS (limit 320), 301 ps at TT, 315 ps at FF; capacitance at most 15.2 of 23.0 fF | not judged | P22 |
| Clock-pin slew at TT | at most 60 ps | met: 54.4 ps | not judged | P22 |
| AXI clock `axi_clk`, 450 MHz | setup slack >= 0 | met (+330 ps) | not judged | P22 |
| Sustained bank-uniform load rate | >= 3.0 loads a cycle | 3.46 (testbench workload), 3.462 (reference model) | 3.46 | P22; `make function-eco` |
| Load rate at `RQ_DEPTH` 16 and 48 | >= 3.0 | 3.460 and 3.460, the replay queue at most 11 entries | 3.460 and 3.460 | 5d710ad, `make test test-eco`; test-eco again with the ECO on P22 |
| Issue to cache latency | at most five cycles | four cycles (`bench_issue_latency`) | four cycles | P22; `make function-eco` |
| Placed cells | about 48,000 | 47,414 placed (P4); 53,606 routed | 53,771 routed, 188 new in the edit, 24 removed | P22; ECO on P22 |
| Outline, utilization | 2:1, 45% | core 201.42 x 100.71 um, 44.9% at floorplan, 50% routed | as the base | P22 |
| Pin edges, macro pairs, M7 reservation, 16 scan chains | as specified | `scripts/check_floorplan.tcl` passes on the final database; scan shift through all 16 chains passes (1,245 cycles) | `make eco-check` on the final ECO database: REVISION PASS, 1 base instance moved (limit 300), the four new flops on the existing leaf `clknet_leaf_2_clk_regs` and on chain 6 (chains 589 to 593), scan shift through all 16 chains passes (1,251 cycles) | P22; ECO on P22 |
| SLVT share | at most 25% of cells | 5.7% (3,082 of 53,614) | not measured | P22, `check_targets.py` |
| Signal layers | M1 to M7, a third of M7 reserved | no wire above M7, 1,072 of 3,215 M7 tracks reserved, none used, the abstract leaves exactly them open | not measured | P22, `check_targets.py` |
| Static IR drop | 3% per rail (block share 2%) | 1.42% at TT | not judged | P22 |
| Router markers, DRC, LVS | none | met: 0 routing markers, DRC and LVS pass (P21 B and P21 F had 6 and 4 markers from the ECO stages, which now check their wires) | **missed**: 4 LVS shorts and 9 short markers between held M2 wires and the new flops; DRC passes; both routes ended with 0 router markers and a clean check | P22; ECO on P22 |
| RTL coverage | 90% lines and branches | 100% and 100% (626 lines, 217 branches) | 100% of 634 lines and 221 branches | P22; `make function-eco` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; both survivors proven equivalent (`make formal`) | 28 of 30, 20 of 20 | P22; `make function-eco` |
| Port buffers | a buffer at every switching port | passes | not judged | P22 |
| Macro input pin hold at FF | >= 0 | worst +12.0 ps of 1,136 pins (`wmask_in[29]` of `load[0]`'s low-ways macro), none under 10 ps | not measured | P22, `make macro-hold`, `runs/excerpts/p22_macro_pin_hold.rpt` |
| Equivalence | netlist equals RTL | equiv and rtl pass | equiv (against the patched synthesis), rtl and frozen pass (`runs/excerpts/eco_p22_equiv.txt`) | P22; ECO on P22 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed, at 6db6e95 | **SIGNOFF FAIL**, 26 passed; slack, lvs and routing fail as above (rows in `signoff/pending`) | P22, 43 min; ECO on P22, 27 min |

The run records are in [runs/](runs/index.rst), and the design review findings with
their covering tests in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off function checks (lock, design, testbench, coverage, mutants)
on the frozen RTL and on the RTL with both functional ECOs (`make function-eco`),
beside the flow through global placement, the project's floorplan check, the early
sign-off on the placed database, the four-state reset check, the load-rate test at
`RQ_DEPTH` 16 and 48 on both RTLs, the target check on its small cases, and the
equivalence proofs of the two mutants that survive the testbench (`make formal`,
[tests/formal/README.rst](tests/formal/README.rst)).

The base revision is built stage by stage with `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (flavour swaps), `make eco-setup`
(slew repair, sizing and pin swaps on the routed database), `make eco-hold` (hold
cells and clock-pin buffers), `make final` (fill, netlist, DEF, SPEF and GDS) and
`make views` (Liberty and SPEF at SS, TT and FF, each in its own session, the SDC of
each mode and the LEF abstract). Each stage runs again only when the hash of what it
reads changes. The ECO revision follows from the base's final database with
`make eco-rtl` (the frozen RTL, testbench and model copied to `build/eco` with the
patches in `eco/` applied), `make eco-functional` (the netlist edit),
`make eco-route` (its nets, then one round of slew, setup and hold repair),
`make eco-final` and `make eco-views`, into `build/ventnor_agu_eco`.
`make eco-check` compares the revision with the base (moved cells, new flops on
existing leaves, chain balance, scan shift). Other targets are `make macro-hold`
(hold slack at FF at every macro input pin), `make doc-images`,
`make doc-routed-image` and `make model` for the protocol models and the reference
model.

`make signoff` builds both revisions to GDS and views and runs the sign-off command
and the project's own checks on each: `make signoff-base` on the base revision, beside
the revision's routed stages, and `make signoff-eco` on the ECO revision after them.
The own checks are scan shift through every chain,
the four-state reset check, the load-rate tests, the formal proofs,
`scripts/check_targets.py` on both layouts and abstracts,
the floorplan check, the macro pin hold list and `make eco-check`. The RTL against
the netlist is the sign-off command's `rtl` check (passed on P22); the project's own
proof in `tests/rtl_equiv`, written while that check failed on P16, still reaches no
verdict and is not run by `make signoff`. From a clean
checkout `make signoff-base` takes about four hours and three quarters on 15 cores
(detailed routing 2 h 7 min at 12 threads, sign-off 43 min), and `make signoff`
about two hours more for the revision's routes and sign-off. Neither runs in CI, and
neither has been run as one command.

Tools the project needs, as installed on the build machine: the `signoff` command
(the project's sign-off, configured in `signoff/ventnor_agu.toml` and, for the ECO revision, `signoff/ventnor_agu_eco.toml`), OpenROAD and
Yosys with `read_slang`, SymbiYosys with Yices, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform
under `$FLOW_HOME`, `rumur` (Debian package) for `make model`, `patch` for
`make eco-rtl`, and `xvfb-run` with ImageMagick's `convert` for the pictures.

## Notes

- `RQ_DEPTH` is 16: synthesis gives 47,623 cells at 16 and 49,737 at 32, and 16 comes
  nearest the planned 48,000 placed cells with the same load rate.
- The locked limits give a planned size of 96,000 cells for the size check, twice the
  48,000 of the requirements. The project holds itself to the requirements' figure.
- The block takes 2% of the 3% IR-drop limit, the core grid the rest
  ([doc/integration.rst](doc/integration.rst)).
- Known weaknesses: the formal proof `way_miss_fifo_slot_limit` needs 300 to 450 s
  in its last stage on an idle machine and hits its 900 s limit under a full load,
  as it did beside the routed ECOs at bc7290a; `tests/rtl_equiv` reaches no verdict;
  the workload gives exactly the same load rate at `RQ_DEPTH` 16 and 48 (3.460)
  because the replay queue holds at most 11 entries in its window and never freezes
  issue, so the two depths run cycle for cycle alike (the load-rate test prints the
  occupancy). In scratch runs with the bench's carry-mispredict rate raised (not in the
  repository, six seeds each), depth 16 gave 3.332 against 3.342 at 48 with 3%, and
  3.030 against 3.087 with 5%, so on the committed workload the test at 48 shows only
  that the larger queue builds and runs.

## RTL freeze

The RTL is frozen as it stands since commit 6127fec (no file under `rtl/` has changed
after it): 47,623 cells after synthesis and 47,414 placed, `RQ_DEPTH` 16. The outline
is fixed from that netlist at 45% utilization: die 205.74 x 105.03 um, core
201.42 x 100.71 um (373 rows), twice as wide as tall. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in runs/.
