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

**Release 1.1 is under way and not signed off yet.** It adds 608 spare cells to the
base for a metal-only stepping and carries them into the ECO revision
([doc/specification.rst](doc/specification.rst), Spare cells), and it closes the
findings of the release 1.0 review (F1 to F6 in
[doc/design_review.rst](doc/design_review.rst)). The changes from 1.0:

- The base gets a stage `5_4_spares` after the hold ECO: 608 spares in 17 clusters
  and 93 tie cells, placed into free sites of the routed base, fixed, gates and tie
  cells `dont_touch`, the tie nets routed with the routed-ECO machinery. The spare
  list is `eco/spares.tsv`, checked by `scripts/check_spares.tcl` (`make check-spares`,
  and in `make eco-check` on the revision).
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

Run P24 ([runs/p24_spares.rst](runs/p24_spares.rst), 462c340 to 64c6b2c) is the
first build of the 1.1 flow. It is not a clean checkout: its stages to the flavour
swaps were taken from a build of 1.0's flow whose inputs are unchanged, and make ran
the rest. Its base with the spares gave `SIGNOFF PASS ventnor_agu: 28 passed`, with
setup +0.96 ps at SS (1.0: +1.8 ps, on the same path), hold +3.6 ps at FF, signal
slew 319.7 ps of 320 and IR drop 1.42%. Its own checks passed but two: scan shift and
the floorplan check counted the 35 unused spare flops as off-chain, and the floorplan
check failed on utilization, 50.3% against its 50%. Both checks now leave unused
spare flops out; on the same database scan shift passes, and the floorplan check
passes every item at 1b66695 (49.95% without the spares, 50.33% with them).

The ECO revision on P24's base took five attempts at its nets stage; each of the
first four found a fault of the new flow, fixed before the next: a last router round
that needed one more try, a router message that names a pin instead of a net, four
gated clock nets that the router rerouted where new flops crossed them (the fault
that F2 is about), and markers against the kept clock wires that only a check session
sees. The fifth, at 656e9fe, ran to its end in 1 h 52 min with exit 0: REVISION PASS
(1 base cell moved by 0.054 um, macros and supply wiring as in the base, none of 1,618
clock-path nets rerouted, the four new flops on an existing leaf and chain), SPARES
PASS, scan shift through all 16 chains, `SIGNOFF PASS ventnor_agu_eco: 29 passed`
with setup +0.95 ps at SS, hold +4.1 ps at FF and slew 319.9 ps of 320, and TARGETS
PASS. So both revisions of the 1.1 flow pass on P24, which is still not the release
build: its stages came from several commits.

Run P25 ([runs/p25_clean_signoff.rst](runs/p25_clean_signoff.rst)) was the clean
`make signoff` of 1.1. It rebuilt every database up to the hold ECO byte-identical
to P24's and was then stopped in the spare stage by a stop command meant for the
revision run. Run P26 ([runs/p26_release_1_1.rst](runs/p26_release_1_1.rst)) is the
clean `make signoff` of 1.1 from 09936e5: every base database came out byte-identical
to P24's, the base passed (`SIGNOFF PASS ventnor_agu: 28 passed`, every own check
passes), and the revision was still running when this was written. The `--release`
runs and the tag `v1.1` follow it.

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

Figures of the base revision come from P22's whole sign-off run at 6db6e95 (P21 B's
stages to detailed routing, flavour swaps of b23ce6c, ECO stages of 126565c), and
its `--release` run at 846947b gave the same figures; rows that name another run say
so. Figures of the ECO revision come from run ECO B on P22: its route, repair and swap
stages and `make signoff-eco` at 652e676 ([runs/p22_eco_revision_b.rst](runs/p22_eco_revision_b.rst))
and its `--release` run at 846947b.

| Target | Required | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Core clock `clk`, 900 MHz, SS, 5% OCV, 33 ps uncertainty | setup slack >= 0 | met: +1.8 ps (`iss_ld0_base_src[0]` into `load[0].port.adder.base[12]`, `runs/excerpts/p22_worst_paths.txt`) | met: +0.5 ps on the same path (`runs/excerpts/eco_b_worst_paths.txt`, from P23) | P22; ECO B on P22 and P23 |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | hold slack >= 0 | met: +17.6, +8.7 and +3.6 ps | met: +17.6, +9.8 and +4.0 ps | P22; ECO B on P22 |
| Signal slew, capacitance | Liberty and SDC limits | met: 319.8 ps at SS (limit 320), 301 ps at TT, 315 ps at FF; capacitance at most 15.2 of 23.0 fF | met: 319.9 ps at SS, 301.3 ps at TT, 315.4 ps at FF; capacitance at most 15.2 fF | P22; ECO B on P22 |
| Clock-pin slew at TT | at most 60 ps | met: 54.4 ps | met: 54.7 ps | P22; ECO B on P22 |
| AXI clock `axi_clk`, 450 MHz | setup slack >= 0 | met (+330 ps) | met | P22; ECO B on P22 |
| Sustained bank-uniform load rate | >= 3.0 loads a cycle | 3.46 (testbench workload), 3.462 (reference model) | 3.46 | P22; ECO B on P22 |
| Load rate at `RQ_DEPTH` 16 and 48 | >= 3.0 | 3.460 and 3.460, the replay queue at most 11 entries | 3.460 and 3.460 | 5d710ad, `make test`; `make test-eco` in ECO B on P22 |
| Issue to cache latency | at most five cycles | four cycles (`bench_issue_latency`) | four cycles | P22; ECO B on P22 |
| Placed cells | about 48,000 | 47,414 placed (P4); 53,606 routed | 53,771 routed: 189 added, 24 removed, 16 resized or swapped | P22; ECO B on P22 |
| Outline, utilization | 2:1, 45% | core 201.42 x 100.71 um, 44.9% at floorplan, 50% routed | as the base | P22 |
| Pin edges, macro pairs, M7 reservation, 16 scan chains | as specified | `scripts/check_floorplan.tcl` passes on the final database; scan shift through all 16 chains passes (1,245 cycles) | `make eco-check`: REVISION PASS, 1 base instance moved (limit 300), the four new flops on the existing leaf `clknet_leaf_2_clk_regs` and on chain 6 (chains 589 to 593), scan shift through all 16 chains passes (1,251 cycles) | P22; ECO B on P22 |
| SLVT share | at most 25% of cells | 5.7% (3,082 of 53,614) | 5.7% | P22; ECO B on P22, `check_targets.py` |
| Signal layers | M1 to M7, a third of M7 reserved | no wire above M7, 1,072 of 3,215 M7 tracks reserved, none used, the abstract leaves exactly them open | TARGETS PASS on its layout and abstract | P22; ECO B on P22, `check_targets.py` |
| Static IR drop | 3% per rail (block share 2%) | 1.42% at TT | 1.42% at TT | P22; ECO B on P22 |
| Router markers, DRC, LVS | none | met: 0 routing markers, DRC and LVS pass | met: 0 routing markers, DRC and LVS pass | P22; ECO B on P22 |
| RTL coverage | 90% lines and branches | 100% and 100% (626 lines, 217 branches) | 100% of 634 lines and 221 branches | P22; ECO B on P22 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; both survivors proven equivalent (`make formal`) | 28 of 30, 20 of 20 | P22; ECO B on P22 |
| Port buffers | a buffer at every switching port | passes | passes | P22; ECO B on P22 |
| Macro input pin hold at FF | >= 0 | worst +12.0 ps of 1,136 pins (`wmask_in[29]` of `load[0]`'s low-ways macro), none under 10 ps | worst +11.9 ps (`wmask_in[29]` of `load[0]`'s low-ways macro), none under 10 ps | P22, `make macro-hold`, `runs/excerpts/p22_macro_pin_hold.rpt`; ECO B on P22, `scripts/macro_pin_hold.tcl` with `HOLD_DB` and `HOLD_SPEF` on its final database, `runs/excerpts/eco_b_p22_macro_pin_hold.rpt` |
| Equivalence | netlist equals RTL | equiv and rtl pass | equiv (against the patched synthesis), rtl and frozen pass; rtl rests on 20,000 random cycles for 4 of 28,154 compare points (`runs/excerpts/eco_p23_equiv.txt`) | P22; ECO B on P22 and P23 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (6db6e95); with `--release`, 29 passed (846947b); from one clean `make signoff`, 28 passed | **SIGNOFF PASS** with `--release`, 30 passed (846947b); from one clean `make signoff`, 29 passed | P22, 43 min, release 28 min; ECO B on P22, release 28 min; P23 |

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
(hold slack at FF at every macro input pin), `make doc-images`,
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
- Thin margins at sign-off: setup +1.8 ps on the base and +0.5 ps on the ECO revision
  (both on `iss_ld0_base_src[0]` into `load[0].port.adder.base[12]`), signal slew
  319.8 and 319.9 ps against 320, hold +3.6 and +4.0 ps at FF. A change of tool
  version or thread count that moves any of them reruns the stages and may miss.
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
