# Ventnor-AGU

Ventnor-AGU is the address generation cluster of each core: it forms the virtual
addresses of up to four loads and two stores a cycle, predicts each load's way and
bank from a micro-tag table held in eight SRAM macros, arbitrates the four load lanes
over the twelve banks of the L1 data cache and replays what loses or mispredicts. It
is one flat block, `ventnor_agu`, in ASAP7 at 900 MHz. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed base of run P26 (release 1.1), 201 x 101 um core, macros at the south, signal wires on M4 to M7 (flow/route_image.tcl)](doc/images/routed.png)

## Status

**Micro-tag read at SS.** The micro-tag macro has a typical (TT, 0.7 V, 25 C)
timing view only. Both mode SDCs derate it by 1.41 late, the kit's own TT-to-SS
slowdown with the 5% OCV on top, and by 0.59 early, the sign-off bound, which
covers the kit's TT-to-FF speed-up with OCV (0.68). The derivation stands beside
the derate in the constraints. Sign-off therefore times the 218 ps access at
307 ps at SS. Every figure that rests on that view is marked *estimate* in the
table below: setup at SS, hold and macro input pin hold at FF, power and IR drop.

Run P27 ([runs/p27_macro_derate.rst](runs/p27_macro_derate.rst)) built both
revisions with these constraints by one `make signoff SIGNOFF_ARGS=--record` from a
clean clone of 1fe820d, with `build` linked to an empty folder. It ended with exit 0
after 5 h 13 min, with `SIGNOFF PASS ventnor_agu: 28 passed` and
`SIGNOFF PASS ventnor_agu_eco: 29 passed`, REVISION PASS, and SPARES PASS, SCAN PASS
and TARGETS PASS on both. `signoff run --release` on P27's folder gave
`SIGNOFF PASS ventnor_agu: 29 passed` and `SIGNOFF PASS ventnor_agu_eco: 30 passed`. The paths that the macros
launch into the stage-R registers keep +297.5 ps of setup at SS on both revisions,
67.6 ps less than under the former 1.10, and would still meet timing at a derate of
2.77. Placement and global route are byte-identical to a build with the former
SDCs, and every sign-off figure of both revisions equals that of release 1.1 (P26).

### Release 1.1

**Release 1.1** (tag `v1.1`) adds 608 spare cells to the base for a metal-only
stepping, carries them into the ECO revision
([doc/specification.rst](doc/specification.rst), Spare cells), and closes the
findings of the release 1.0 review (F1 to F6 in
[doc/design_review.rst](doc/design_review.rst)). Run P26
([runs/p26_release_1_1.rst](runs/p26_release_1_1.rst)) built it by one
`make signoff SIGNOFF_ARGS=--record` from a clean clone of 09936e5, with `build`
linked to an empty folder: exit 0 after 6 h 25 min, `SIGNOFF PASS ventnor_agu: 28 passed`
and `SIGNOFF PASS ventnor_agu_eco: 29 passed`, REVISION PASS, and SPARES PASS,
SCAN PASS and TARGETS PASS on both. `signoff run --release` on both
configurations, on P26's folder in a clone of bfaf865 with P26's recorded figures,
gave `SIGNOFF PASS ventnor_agu: 29 passed` and `SIGNOFF PASS ventnor_agu_eco: 30 passed`. Every database of P26 is byte-identical to the one of P24 that the
records describe stage by stage ([runs/p24_spares.rst](runs/p24_spares.rst)).

The changes from 1.0:

- The base gets a stage `5_4_spares` after the hold ECO: 608 spares in 17 clusters
  and 93 tie cells, placed into free sites of the routed base, fixed, gates and tie
  cells `dont_touch`, the tie nets routed with the routed-ECO machinery. The spare
  list is `eco/spares.tsv`, checked by `scripts/check_spares.tcl` (`make check-spares`,
  and in `make eco-check` on the revision).
- A metal-only change is an edit list that `flow/eco_metal.tcl` applies to the base
  (`make metal-trial`); `scripts/check_metal_only.tcl` shows that every cell, filler
  included, stays where it was. Trial M1 built a lane-3 mask gate from two spares,
  held off ([runs/p24_metal_trial.rst](runs/p24_metal_trial.rst)).
- The revision's cells take the prefix `rev_`, its nets stage takes the new cells
  from the base's instance list and shifts no cell of the clock tree, both of its
  routed stages keep the wire of every clock-path net of the base
  (`flow/clock_paths.tcl`, `flow/eco_keep.tcl`), and the revision check compares
  macros, supply wiring and clock-path wiring with the base (F1, F2).
- `tests/rtl_equiv` is removed (F3), the GDS hash is kept so that a second `make`
  streams nothing (F4), and the documents give the macro power that the IR-drop
  analysis really uses (F6). F5 is open: its cause is found, not fixed (Notes).
- The floorplan check's 50% bound on routed stages counts the cells without the
  spare reserve and reports the share with it; the outline target is the starting
  utilization of 45%, which the floorplan sizes the core for.

Margins against 1.0: hold at FF (+3.6 ps on the base, +4.1 ps on the revision;
1.0: +3.6 and +4.0 ps) and signal slew (319.7 and 319.9 ps of 320; 1.0: 319.8 and
319.9 ps) are as in 1.0 or better, and the revision's setup is
thicker (+0.95 ps against +0.5 ps). The base's setup is thinner, +0.96 ps against
+1.8 ps, on the same path (`iss_ld0_base_src[0]` into `load[0].port.adder.base[12]`).
Its logic and wires have the same delays; the spare stage added 0.1 to 0.8 fF of
coupling to 22 clock nets, the clock port's net among them, so the register clocks
arrive a picosecond or two later, and the input budget, which counts from the
register nearest the mean arrival, moved 2.7 ps while this flop's clock moved
1.9 ps ([runs/p24_spares.rst](runs/p24_spares.rst), Sign-off).

Before P26, run P24 was the first build of the 1.1 flow, from several commits, and
its ECO revision took five attempts at its nets stage, each of the first four
finding a fault of the new flow that was fixed before the next. Run P25, the first
clean `make signoff` of 1.1, was stopped in the spare stage by a stop command meant
for another run ([runs/p25_clean_signoff.rst](runs/p25_clean_signoff.rst)).

### Release 1.0

**Both revisions of release 1.0 are signed off.** `signoff run --release` passed on
each, on the same build folder:

- Base revision, run P22: `SIGNOFF PASS ventnor_agu: 29 passed` with `--release` at
  846947b (00:48 to 01:16, [runs/release_1_0.rst](runs/release_1_0.rst)), after its
  whole sign-off run at 6db6e95 (`28 passed`, [runs/p22_signoff.rst](runs/p22_signoff.rst)).
  The project's own checks pass on that database (scan shift through all 16 chains,
  the floorplan check, macro pin hold, `scripts/check_targets.py`). Setup at SS is met
  with +1.8 ps, hold with +3.6 ps (FF), the signal slew at SS with 319.8 ps against
  320, and the routing check finds no marker.
- ECO revision, run ECO B on P22: `SIGNOFF PASS ventnor_agu_eco: 30 passed` with
  `--release` at 846947b (00:48 to 01:16), after `make signoff-eco` at 652e676 in which
  every check passed but the three stale rows of `signoff/pending`
  ([runs/p22_eco_revision_b.rst](runs/p22_eco_revision_b.rst)). Setup at SS is met
  with +0.5 ps, hold with +4.0 ps (FF), no LVS short and no routing marker; one base
  instance moved, the four new flops hang on an existing leaf, and scan shift passes
  through all 16 chains (`make eco-check`).

One `make signoff` from a clean checkout (run P23, [runs/p23_clean_signoff.rst](runs/p23_clean_signoff.rst))
rebuilt both revisions from the RTL in 3 h 56 min and ended with exit status 0:
`SIGNOFF PASS ventnor_agu: 28 passed` and `SIGNOFF PASS ventnor_agu_eco: 29 passed`,
with every own check passing on both. It wrote the same databases, netlists and views
as P22 and ECO B byte for byte (SPEFs apart from their date line, GDS apart from its
dates, `scripts/compare_gds.py`), so the release runs above judged exactly what
`make signoff` builds. P23 started at 652e676; while its base was routing, its clone
was moved to 846947b, which differs only in `signoff/pending` (the revision's three
stale rows removed) and `runs/signoff.csv`.

**Release 1.0** is these two revisions at commit 7ad76a4, tagged `v1.0`: the flow,
RTL, patches and configurations of 846947b, unchanged since, with the records of P23
and the release runs; later commits add only records and excerpts. `signoff/pending` is
empty.

P22 is P21 F's database (P21 B's clean rebuild to detailed routing, the flavour
swaps of b23ce6c) with the routed ECO stages run again at 126565c. Those stages end
with the router's own design rule check on the copied wires, with every wire near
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

The ECO revision's first sign-off on P22 ([runs/p22_eco_revision.rst](runs/p22_eco_revision.rst))
failed on setup by 1.1 ps and on four LVS shorts: held M2 wires ran across the four
new SDFHx1 flops, which have M2 inside, and the ECO router, which takes held wires and
cells alike as fixed, reported nothing. Since 652e676 the routed ECO stages free every
held net with a wire within minimum spacing of a new or resized cell's pin or
obstruction before the first round (16 nets in the revision), and the check after the
copy counts markers between a held net and such a cell; the revision also runs the
base's flavour-swap stage on its extracted wires (9 SLVT swaps, -1.3 to +1.3 ps on the
flow's timer).

## Targets and results

Every figure comes from run P27, the one `make signoff SIGNOFF_ARGS=--record` from a
clean clone of 1fe820d ([runs/p27_macro_derate.rst](runs/p27_macro_derate.rst)),
unless the row names another run. Figures marked *estimate* rest on the micro-tag
macro's typical-only timing view and its derate (Status). Figures of releases 1.0 and 1.1 are in this table at tags `v1.0` and `v1.1`.

| Target | Required | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz, SS, 5% OCV, 33 ps uncertainty | setup slack >= 0 | met: +0.96 ps (`iss_ld0_base_src[0]` into `load[0].port.adder.base[12]`), *estimate* | met: +0.95 ps on the same path, *estimate* | P27 |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | hold slack >= 0 | met: +17.6, +8.7 and +3.6 ps, *estimate* | met: +17.6, +9.8 and +4.1 ps, *estimate* | P27 |
| Signal slew, capacitance | Liberty and SDC limits | met: 319.7 ps at SS (limit 320), 301.3 ps at TT, 315.4 ps at FF; capacitance at most 15.2 of 23.0 fF | met: 319.9 ps at SS, 301.3 ps at TT, 315.4 ps at FF; capacitance at most 15.2 fF | P27 |
| Clock-pin slew at TT | at most 60 ps | met: 54.4 ps | met: 54.4 ps | P27 |
| AXI clock `axi_clk`, 450 MHz | setup slack >= 0 | met (+327.9 ps on the flow's timer) | met (+282.7 ps on the flow's timer) | P27 |
| Sustained bank-uniform load rate | >= 3.0 loads a cycle | 3.46 (testbench workload) | 3.46 | P27 |
| Load rate at `RQ_DEPTH` 16 and 48 | >= 3.0 | 3.460 and 3.460, the replay queue at most 11 entries | 3.460 and 3.460 | P27 (`tests/load_rate/run.sh`, `make test-eco`) |
| Issue to cache latency | at most five cycles | four cycles (`bench_issue_latency`) | four cycles | P27 |
| Placed cells | about 48,000 | 47,414 placed (P4); 54,307 routed, 608 spares and 93 tie cells among them | 54,472 routed: 189 added, 24 removed, 22 swapped in place | P27 |
| Outline, utilization | 2:1, 45% | core 201.42 x 100.71 um, 44.9% at floorplan; routed 49.95% without the spares, 50.33% with them | as the base | P27 (`scripts/check_floorplan.tcl`) |
| Pin edges, macro pairs, M7 reservation, 16 scan chains | as specified | `scripts/check_floorplan.tcl` passes every item on the final database; scan shift through all 16 chains passes (1,245 cycles) | `make eco-check`: REVISION PASS, 1 base instance moved by 0.054 um (limit 300), macros and supply wiring unchanged, 0 of 1,618 clock-path nets rerouted, the four new flops on the existing leaf `clknet_leaf_2_clk_regs` and on chain 6 (chains 589 to 593); scan shift through all 16 chains passes (1,251 cycles) | P27 |
| Spare cells | about 1% of the cells, unused, listed | 608 spares in 17 clusters, 93 tie cells, `SPARES PASS` against `eco/spares.tsv` | `SPARES PASS`, the same 608 spares | P27 (`make check-spares`, `make eco-check`) |
| SLVT share | at most 25% of cells | 6.3% (3,402 of 54,315) | 6.3% (3,414 of 54,480) | P27, `check_targets.py` |
| Signal layers | M1 to M7, a third of M7 reserved | no wire above M7, 1,072 of 3,215 M7 tracks reserved, none used, the abstract leaves exactly them open | TARGETS PASS on its layout and abstract | P27, `check_targets.py` |
| Static IR drop | 3% per rail (block share 2%) | 1.42% at TT, *estimate* | 1.42% at TT, *estimate* | P27 |
| Router markers, DRC, LVS | none | met: 0 routing markers, DRC and LVS pass | met: 0 routing markers, DRC and LVS pass | P27 |
| RTL coverage | 90% lines and branches | 100% and 100% (626 lines, 217 branches) | 100% of 634 lines and 221 branches | P27 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; both survivors proven equivalent (`make formal`) | 28 of 30, 20 of 20 | P27 |
| Port buffers | a buffer at every switching port | passes | passes | P27 |
| Macro input pin hold at FF | >= 0 | worst +12.0 ps of 1,136 pins, none under 10 ps, *estimate* (the report equals P26's, `runs/excerpts/p26_macro_pin_hold.rpt`) | worst +11.9 ps of 1,136 pins (`make macro-paths`), *estimate* | P27 (`scripts/macro_pin_hold.tcl`) |
| Micro-tag read at SS, macro-launched paths into stage R | setup slack >= 0 | met: +297.5 ps (`load[3].port.utag.low_ways.macro` into `arbiter.lane_way[13]`, 307.4 ps access), *estimate*; macro input pins +212.9 ps | met: +297.5 ps on the same path; macro input pins +168.9 ps, *estimate* | P27 (`make macro-paths`, `runs/excerpts/p27_macro_paths.txt`) |
| Equivalence | netlist equals RTL | equiv and rtl pass; rtl rests on 20,000 random cycles for 4 of 28,144 compare points (F5) | equiv (against the patched synthesis), rtl and frozen pass; rtl rests on 20,000 random cycles for 4 of 28,154 compare points (F5) | P27 |
| Power at TT, workload | reported | 69.2 mW, *estimate*: macros 51.8 (the configured 1.5 mW each on top of their Liberty power), clock 5.2, sequential 5.5, combinational 6.7 | 69.5 mW, *estimate*: macros 51.8, clock 5.3, sequential 5.7, combinational 6.7 | P27 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed; with `--release`, 29 passed | **SIGNOFF PASS**, 29 passed; with `--release`, 30 passed | P27; `--release` on P27's folder (`runs/excerpts/p27_release_runs.txt`) |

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
cells and clock-pin buffers), `make spares` (spare cells and their tie nets in the
routed base), `make final` (fill, netlist, DEF, SPEF and GDS) and
`make views` (Liberty and SPEF at SS, TT and FF, each in its own session, the SDC of
each mode and the LEF abstract). Each stage runs again only when the hash of what it
reads changes. The ECO revision follows from the base's final database with
`make eco-rtl` (the frozen RTL, testbench and model copied to `build/eco` with the
patches in `eco/` applied), `make eco-functional` (the netlist edit),
`make eco-route` (its nets, then one round of slew, setup and hold repair), the
flavour swaps of `flow/eco.tcl` on its extracted wires (stage `5_5_eco_swap`),
`make eco-final` and `make eco-views`, into `build/ventnor_agu_eco`.
`make eco-check` compares the revision with the base (moved cells, new flops on
existing leaves, chain balance, scan shift). Other targets are `make macro-hold`
(hold slack at FF at every macro input pin), `make macro-paths` (setup at SS and
hold at FF of the macro-launched paths and the macro input pins, both modes, on the
final database of `PATHS_BUILD`), `make doc-images`,
`make doc-routed-image` and `make model` for the protocol models and the reference
model. `make metal-trial` makes a metal-only change of the base from its spares:
`flow/eco_metal.tcl` applies the edit list in `METAL_EDIT` (by default the trial
`tests/cases/metal_trial.tsv`, a lane-3 mask gate held off), routes the changed nets
alone into `build/ventnor_agu_metal`, and `scripts/check_metal_only.tcl` shows that
every cell of the base, filler included, is where it was
([doc/specification.rst](doc/specification.rst), Metal-only changes). It is no part
of `make signoff`.

`make signoff` builds both revisions to GDS and views and runs the sign-off command
and the project's own checks on each: `make signoff-base` on the base revision, beside
the revision's routed stages, and `make signoff-eco` on the ECO revision after them.
The own checks are scan shift through every chain,
the four-state reset check, the load-rate tests, the formal proofs,
`scripts/check_targets.py` on both layouts and abstracts,
the floorplan check, the macro pin hold list, the spare check (`make check-spares`)
and `make eco-check`. The RTL against the netlist is the sign-off command's `rtl`
check. The project's own proof that stood in for it while it failed on P16 reached no
verdict and was removed in 1.1 (F3 in [doc/design_review.rst](doc/design_review.rst)).
In release 1.0, from a clean
checkout `make signoff` took 3 h 56 min on 15 cores in P23 (base to its views 2 h 27 min
with detailed routing 1 h 25 min at 12 threads; base sign-off 28 min beside the
revision's stages, 63 min; the revision's sign-off 26 min). It does not run in CI.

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
  as it did beside the routed ECOs at bc7290a; the workload gives exactly the same load rate at `RQ_DEPTH` 16 and 48 (3.460)
  because the replay queue holds at most 11 entries in its window and never freezes
  issue, so the two depths run cycle for cycle alike (the load-rate test prints the
  occupancy). In scratch runs with the bench's carry-mispredict rate raised (not in the
  repository, six seeds each), depth 16 gave 3.332 against 3.342 at 48 with 3%, and
  3.030 against 3.087 with 5%, so on the committed workload the test at 48 shows only
  that the larger queue builds and runs.
- Thin margins at sign-off (P27, as in P26): setup +0.96 ps on the base and +0.95 ps on
  the ECO revision (both on `iss_ld0_base_src[0]` into `load[0].port.adder.base[12]`),
  signal slew 319.7 and 319.9 ps against 320, hold +3.6 and +4.1 ps at FF. A change of
  tool version or thread count that moves any of them reruns the stages and may miss.
- The metal-only procedure has one trial (M1): a mask gate held off, so no functional
  change and no spare flop. It was made on the base of P24 and made again on P27's
  base by the commands of `make metal-trial` (4 nets routed, 0 markers, METAL-ONLY PASS,
  REVISION PASS, its bad cases failing as they should). The script refuses clock nets, so a change that needs a spare
  flop cannot yet be made with it, and the trial's GDS was not streamed or compared.
- The `rtl` check rests on 20,000 random cycles, not a proof, for 4 of 28,154 compare
  points (`replay_queue.verify_count[1]` to `[4]`) of the ECO revision in 1.0, and
  in P24 for the same four points of the base (4 of 28,144), which has no gate of the
  ECOs. Their `points.txt` lists them as undecided registers. The next state of the
  verify count is a five-bit sum of the verify places, the FIFO count and the
  way-miss count, and the check's proof gives up on it, so the cause is not the
  netlist edit. Bit 0, a parity, is proved.
- The spare stage frees every held net with a wire near a spare's pins or
  obstructions, 188 nets in P24, most of them over the M2 obstructions of the 35
  spare flops, and routes them again with the tie nets. Its scratch router needed six
  rounds and three checks (68 minutes) to end without a marker.

## RTL freeze

The RTL is frozen as it stands since commit 6127fec (no file under `rtl/` has changed
after it): 47,623 cells after synthesis and 47,414 placed, `RQ_DEPTH` 16. The outline
is fixed from that netlist at 45% utilization: die 205.74 x 105.03 um, core
201.42 x 100.71 um (373 rows), twice as wide as tall. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in runs/.
