=====================================
P7: detailed route, not finished
=====================================

P7 ran ``flow/route.tcl`` on the P6 database with eight threads. It was stopped
during its first pass, before any result was written, so there is no routed
database yet. The router's progress when it was stopped::

    [INFO DRT-0157] Number of guides:     612035
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 7240 violations.
        elapsed time = 00:07:45, memory = 15314.66 (MB).
        Completing 60% with 14435 violations.
        elapsed time = 00:25:02, memory = 17241.76 (MB).
        Completing 80% with 20275 violations.
        elapsed time = 00:41:37, memory = 19641.85 (MB).

The first pass routes every net once and leaves the markers to the later
passes, so its count says little about the end result. It does show the time.
The first pass alone takes about 50 minutes at eight threads, and needs about
20 GB, so two routing runs can't share the machine. A clean CI run shared the
cores with it for part of the time.

Nothing was checked on this run. The next run starts from a clock tree that
brings the port registers to the mean arrival (P6), so that detailed routing
starts with setup nearly met.
