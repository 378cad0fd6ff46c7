==================================================
P24, spare cells in the routed base (release 1.1)
==================================================

P24 is the first build of the release 1.1 flow: the spare stage ``5_4_spares``,
the revision's ``rev_`` cells and the checks of F1 to F6 (Ventnor-AGU design
review, Review of release 1.0). It ran in a clone of main at 462c340 with
``build`` linked to a folder that held the stages of a build of 1.0's flow
(b89e61a) up to the flavour swaps (``5_2_eco``). Those stages read exactly the
same files in both commits, so make kept them, and it ran every stage from the
setup ECO on, because the routed-ECO procedures changed. The clone was moved to
1b0915b (the revision check) and f1503fe (``eco/spares.tsv``) before the stages
that read them. It is therefore not a clean checkout, and the clean
``make signoff`` of release 1.1 is still to be run.

Spare stage
===========

``make final views`` took 1 h 51 min from the setup ECO, 68 minutes of it in the
spare stage's routing.

.. code-block:: text

   608 spare cells and 93 tie cells in 17 clusters, 0 existing cells moved
   93 nets changed, 93 routed, 188 held nets freed (142 of them changed),
   6 router rounds, 0 router markers
   run time (s): place 2 route 4110 extraction 77

Each cluster lies within 6.5 um of its centre (limit 15 um).

========  =======  =========  ======  ======  ==========
Cluster   Anchors  Registers  x (um)  y (um)  Reach (um)
========  =======  =========  ======  ======  ==========
arbiter   514      27         87.45   52.52   6.0
replay    688      27         76.87   57.38   6.0
verify    754      85         66.18   51.44   6.0
control   1265     294        11.56   26.32   5.9
fill      536      105        102.09  19.84   4.4
lane0     82       4          84.05   60.34   5.8
lane1     80       4          85.37   61.42   6.3
lane2     84       4          90.05   57.38   6.1
lane3     82       4          88.80   51.44   6.1
set0      33       6          85.70   90.31   6.0
set1      38       6          93.69   86.81   6.5
set2      40       6          112.78  93.28   5.9
set3      48       6          151.88  59.80   6.5
utag0     263      1          53.33   6.34    4.8
utag1     310      1          87.16   7.42    5.1
utag2     313      1          120.85  7.42    5.0
utag3     280      1          154.33  6.88    4.8
========  =======  =========  ======  ======  ==========

The freed nets are held wires within minimum spacing of a spare's pin or
obstruction. Most of them pass over the M2 obstructions of the 35 ``SDFHx1``
spares, and six of the first 127 were clock nets near the spares. A scratch placement on the
routed database showed that moving spare flops by a few rows does not help,
because almost every site has an M2 wire across a flop's width, so that was
not kept. The scratch router left 127 markers after its first round, 65 after
the second and 78 after the third, and the first router check after round six
found 18 markers between routed and held nets. Two more checks freed 16 and 2
nets, and the third was clean.

On the flow's timer the stage cost 0.3 ps of setup and no hold.

=====================  =========  =========  ===========
Stage                  Setup SS   Hold FF    Cells
=====================  =========  =========  ===========
Setup ECO              +1.60 ps   +0.20 ps
Hold ECO               +1.34 ps   +3.57 ps
Spares                 +1.03 ps   +3.57 ps
Final                  +1.0 ps    +3.6 ps    54,307
=====================  =========  =========  ===========

The final database has 0 router markers, 50% utilization and 6.3% SLVT cells
(the nine SLVT clusters add 320 cells to that share).

A second ``make final views`` on the built tree, run by ``make signoff``, ran
no stage and left the GDS and its hash with their times of 18:26 (F4).

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran from 18:30 to 19:41 and ended with
an error: the base passed the sign-off command and failed two own checks, and
the revision stopped in its nets stage.

Base revision: ``SIGNOFF PASS ventnor_agu: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (its timing audits took 46 min).
structure, equiv, lvs and gatesim pass with the spares in the netlist, and the
clocks and constrained audits pass with the spare flops' clock pins tied low.

==========================  ==========================  =====================
Figure                      P24 (1.1 flow)              P22 (release 1.0)
==========================  ==========================  =====================
Setup, SS                   +0.96 ps                    +1.8 ps
Hold, FF / TT / SS          +3.6 / +8.7 / +17.6 ps      +3.6 / +8.7 / +17.6 ps
Signal slew, SS             319.7 ps (limit 320)        319.8 ps
Clock-pin slew, TT          54.4 ps (limit 60)          54.4 ps
IR drop, TT                 1.42%                       1.42%
Placed cells                54,307                      53,606
Utilization                 50.3%                       50%
Power, TT                   69.2 mW                     69.2 mW
==========================  ==========================  =====================

Setup is 0.8 ps thinner than in 1.0, on the same path
(``iss_ld0_base_src[0]`` into ``load[0].port.adder.base[12]``). The flow's
timer read +1.34 ps before the spare stage and +1.03 ps after it, whose router
moved 142 held wires. The stages before it were not compared with 1.0's
databases. Hold and slew are as in 1.0.

Where the 0.8 ps went, read from the sign-off's setup report at SS against
P22's (runs/excerpts/p22_worst_paths.txt): the data path from the port to the
flop has the same cells and delays within 0.1 ps. Both clock ends moved. The
input delay counts from the register nearest the mean clock arrival (the SDC's
port budgets), which was ``load[3].port.a_offset[9]`` at 360.9 ps in P22 and is
``verify_buffer.last_place[34]`` at 363.6 ps here: the launch is 2.7 ps later.
The capture flop's clock came 1.9 ps later (1,417.0 against 1,415.1 ps). So the
path lost 0.8 ps to clock arrival, none to its own logic or wires.

Why the clock came later: the total capacitance of each clock net in the SPEF
of the hold ECO and of the spare stage, compared net by net, grew on 22 clock
nets, by 0.1 to 0.8 fF, and fell on one. The clock port's own net ``clk`` went
from 13.79 to 14.38 fF, and ``clknet_1_0_0_clk_regs`` from 27.5 to 28.3 fF.
The revision check, run with the hold ECO's database as the base and the
spare stage's as the revision, finds five clock-path nets routed again (gated
nets and leaves of the verify buffer and of ``load[3]``'s skid clock); two of
the 22 are among them. The other 20, ``clk`` and ``clknet_1_0_0_clk_regs``
among them, kept their wires, so what they gained is coupling to the tie nets
and moved wires beside them. Every clock arrival shifts by a picosecond or two, and the mean
that sets the port budgets moved more than this flop's arrival. The flow's
timer, which follows the same budgets, shows it too: the required time of the
worst path rose by 1.9 ps and its arrival by 2.2 ps in the spare stage.

The power check gives 69.2 mW at TT, of which 51.8 mW is macro power, 6.48 mW
an instance: the 1.5 mW of the configuration on top of about 4.98 mW from the
macro's Liberty model. The logic draws 17.4 mW (clock 5.2, sequential 5.5,
combinational 6.7), and the IR drop of 1.42% is measured with that macro
power (F6).

The ``rtl`` check passes on the base with the note that 4 of 28,144 compare
points rest on 20,000 random cycles, the same ``replay_queue.verify_count[1]``
to ``[4]`` as in the revision. The base has no gate of the ECOs, so the netlist
edit is not the cause (F5). A run of the check on the revision's netlist edit
of this flow listed the same four points as undecided registers in
``points.txt``, with 17 of ECO 2's mask gates in their fan-in. The records of
1.0 do not say whether its base had the note.

Own checks of the base:

- ``make check-spares``: ``SPARES PASS`` (608 spares, 573 gates and 35 flops,
  93 tie cells), the flow's list equal to ``eco/spares.tsv``, and
  ``SPARE CASES PASS`` on the nine copies.
- Scan shift failed: ``scan: FAIL 35 scan flops are on no chain, for example
  spare_arbiter_30``. The scan check and the floorplan check now leave out
  unused spare flops (clock, scan enable and scan input tied low, output open).
  Run again on the same database: ``SCAN PASS 16 chains, 1245 shift cycles``,
  and the floorplan check finds every one of 8,901 scan flops on a chain.
- The floorplan check still fails on ``core utilization 50.3% is within 40 to
  50%``. The spares and tie cells add 0.4 points. This is open.
- Macro input pins: worst +12.0 ps at FF. ``scripts/check_targets.py``:
  ``TARGETS PASS``. XCHECK, load rate (3.460 at ``RQ_DEPTH`` 16 and 48), target
  cases and the three formal proofs pass.

ECO revision: the netlist edit took the new base without a change in its
figures (188 cells added, 24 removed, 0 base instances moved, the four new
flops on ``clknet_leaf_2_clk_regs``) and kept every spare. The nets stage
routed 405 nets and freed 20 held nets over the new cells. After six rounds
(57 minutes) one short was left on M2 at (95.2, 92.7) um between the held net
``_04182_`` and the routed net ``net8820``, and the stage stopped. The
revision has no route, views or sign-off on the 1.1 flow yet, so its spare
check, the revision check of F1 and F2 on a real revision and its sign-off
are open.

ECO revision on the 1.1 flow, second to fifth attempt
====================================================

Each attempt reran ``make signoff-eco SIGNOFF_ARGS=--record`` in P24's folder
from the nets stage, with the netlist edit of the first attempt, whose inputs
did not change. Each fix was committed before the next attempt, and the
clone's flow files were those of the commit named.

Second attempt (flow of 1673819, from about 20:21, at nice 5 beside P25 from
20:31). The last router round may now run again with the nets of its markers
freed. Round 6 (33 minutes under load) left the same single short and freed
``_04182_``; round 7 ended with 0 markers. 507 wires were copied, 102 held
nets were free beside the ECO and 76 of their wires changed. Check 1 found 36
markers between routed and held nets and freed 19 nets, and the round after it
stopped::

    [ERROR DRT-1231] Pin replay_queue.next_entry\[54\]$_SDFFE_PN0P_/SE does not have access point

This form names the pin, not the net, and the stage's parser knew only the
other, so it stopped instead of routing the pin's net again. Fixed in 86f8ce9:
the net of the named pin (``net693``, a scan enable buffer net) is taken up
in full. A test against that log and the revision's database found it, and a
made-up pin name fails.

The same attempt showed a fault of the F2 kind in the new flow: of the 20
held nets freed because they crossed new cells, five were clock-path nets of
the verify buffer's gated clocks and a delay net, and four of them had other
wires after round 7 than in the base's final DEF (for example
``clknet_3_3_0_verify_buffer.fifo[15].register.gate.gated_clk``: an M2 and M3
detour replaced by an M4 jog). The revision check would have failed on them.
Fixed in e19a842, 8b1c031 and 24a98da: both routed stages of the revision name
every clock-path net of the base that the edit does not change (1,618) as
kept, the router frees none of them, and new or resized cells under a kept
wire on a layer that they use are moved first to the nearest free place that
no kept wire crosses. On P24 that moves two new flops,
``arbiter.loss_count[0]`` and ``[1]``, by 3.6 um; they stay on their leaf.
The same trace now serves the revision check (``flow/clock_paths.tcl``), which
also leaves unused spare flops out of its chains; its nine cases pass on P24's
final base (``REVISION CASES PASS``), where they had only run on a routed base
stage before.

Third attempt (nets stage with the flow of 8b1c031, from 22:28). The two
flops moved, no clock net was freed (18 held nets over new cells), round 6
ended with 0 markers, and check 1 found 27 markers between routed and held
nets. Three of them were corner spacing on M4 between a routed net and a kept
clock net (``_26250_``, ``_04055_``, ``_12170_``), which a kept net cannot
clear: the scratch router does not apply that rule against a held wire, so
the rounds after checks 1 and 2 left all three. It was stopped at 23:53,
before check 3.

Fourth attempt (flow of 1b66695, from 23:53, at nice 19 until 00:02, then 0).
For a marker against a kept wire the routed net lost its wire and the next
round routed it again from its guides. The same rounds as before led to the
same 27 markers at check 1; ``_26250_``, ``_04055_`` and ``_12170_`` were
routed again, 6 wires changed, and check 2 found 2 markers, both corner
spacing at the same places as before (``_26250_`` against
``clknet_3_0_0_replay_queue.store[12].register.gate.gated_clk`` at (89.65,
67.22) um, ``_04055_`` against ``clknet_3_2_0_load[0].port.b_clk`` at
(93.41, 92.62) um): from the same guides the router took the same path. It
was stopped at 00:55 in the round before check 3.

Fifth attempt (flow of 656e9fe, from 00:55, alone on the machine): the routed
net of such a marker is routed again around an obstruction on the marker's
layer over the marker, one pitch wider on each side, which is removed before
the next check. A test on the revision's database with a made-up marker
created one M4 obstruction of 0.105 x 0.120 um and removed it at the next
check.

The fifth attempt's nets stage ended at 01:55 with 0 router markers: the same
rounds to check 1 (27 markers), the three routed nets routed again around 3
obstructions and 15 held nets freed, then 6 wires changed and check 2 found
0 markers. In all 405 nets routed, 119 held nets freed (87 of their wires
changed), 0 cells moved, 56 minutes of routing.

``scripts/check_revision.tcl`` on that stage's database against P24's final
base (runs/excerpts/p24_revision_nets_check.txt): ``REVISION PASS``. 0 base
instances moved, 188 added and 24 removed, the 8 macros and all 56,065 supply
shapes as in the base, 1,618 clock-path nets compared and 0 rerouted (the
leaf of the new flops left out), the four new flops on
``clknet_leaf_2_clk_regs`` and on chain 6 (593 flops; chains 589 to 593,
0.67% apart), and the 35 unused spare flops left out of the chains. This is
the first run of the F1 and F2 comparisons on a routed revision.

The rest of the fifth attempt ran alone on the machine and ended at 02:47,
1 h 52 min after its start, with exit 0 (``make signoff-eco SIGNOFF_ARGS=--record``):

- Repair stage ``5_4_eco_route`` (01:54 to 02:07): check 1 found 12 markers
  between routed and held nets, two of them against kept clock wires
  (``replay_queue.store[11].register.enable`` and ``store[7]``, the second
  against ``delaynet_4_clk``); those two nets were routed again around 5
  obstructions and 4 held nets were freed. Check 2 found 4 markers of one
  net against ``replay_queue.store[11].register.enable``, which was freed,
  and check 3 found none.
- Flavour swaps: none. Finish, GDS and the four views, one corner a session,
  by 02:15.
- ``make eco-check`` on ``6_final.odb`` (runs/excerpts/p24_revision_final_check.txt):
  ``REVISION PASS``. 1 base instance
  moved (``_81694_``, 0.054 um, limit 300), 189 added, 24 removed, 22 of
  another master in place; the 8 macros and the 28,036 VDD and 28,029 VSS
  special shapes unchanged; 1,618 clock-path nets compared and 0 rerouted;
  the four new flops on ``clknet_leaf_2_clk_regs`` (30 flops in the base)
  and on chain 6 (593, chains 589 to 593, 0.67% apart). ``SPARES PASS`` on
  the revision (608 spares, 93 tie cells), scan shift through all 16 chains
  passes with the 35 unused spare flops left out.
- ``SIGNOFF PASS ventnor_agu_eco: 29 passed``: setup +0.95 ps at SS on
  ``iss_ld0_base_src[0]`` into ``load[0].port.adder.base[12]`` (1.0's
  revision: +0.5 ps on the same path in P23, +1.3 ps in P22's ECO B), hold
  +17.6, +9.8 and +4.1 ps at SS, TT and FF, signal slew 319.9 ps of 320 at
  SS, IR drop 1.42% on VDD, 54,480 cells, 69.5 mW at TT. ``TARGETS PASS``
  (3,414 SLVT cells of 54,480, 6.3%; no signal wire above M7; no M7 wire on
  a reserved track).

Release bars on P24: ``signoff run --release -j 3`` on both configurations,
side by side in P24's tree (the files of 656e9fe) from 02:58 to 04:03 while
other runs shared the machine, gave ``SIGNOFF PASS ventnor_agu: 29 passed``
(66 min) and ``SIGNOFF PASS ventnor_agu_eco: 30 passed`` (62 min). Their
``record`` check compared the figures with the runs/signoff.csv that P24's own
``--record`` runs had written in that tree, which is not committed.

So both revisions of the 1.1 flow pass on P24. P24 is still not the release
build: its base stages came from several commits, and the revision's flow was
moved forward between attempts.

Not run in P24: ``make signoff`` from a clean checkout (P25 stopped,
runs/p25_clean_signoff.rst), the ``--release`` runs and the tag ``v1.1``.
