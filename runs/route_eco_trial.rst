Post-route repair trial on the lane
===================================

The post-route repair stage, ``flow/scripts/route_eco.tcl`` (``make
ingoda_chip-eco``), was tried on a bad copy of the routed lane of run L7
before the chip's run C14. The stage is kept as a flow script and is not
part of ``make layout``: the sign-off run on a repaired database is the
only judge of a repair, and C14 needed none. The
bad-copy test (``make eco-bad``) timed the copies with the flow's own
slack and electrical reports, a second copy of checks that the sign-off
makes, and was removed from the project; this page keeps its result.

``flow/scripts/route_eco.tcl`` (``make ingoda_chip-eco``) repairs the
routed chip on its extracted parasitics. It extracts with the platform's
RC rules, reads the SPEF at each corner and lists the slew, capacitance
and fanout violators and the hold misses. A violator's driver is first
swapped for the smallest stronger cell of its family that clears the net.
Where that is not enough, its loads are split into groups of at most six
within 300 um, and each group gets a buffer at its middle. A hold miss
gets a delay cell in front of its pin, as long as that pin keeps positive
setup slack. Unchanged cells are locked while the new ones are legalized.
With nothing to repair, the stage copies its input.

The router cannot read back its own wires at pins off its grid (SRAM and
port pins, ``DRT-1010``), and a reroute of the changed nets alone, with
those nets added, met 62,218 violations in its first pass on the lane and
stopped with ``DRT-0206``. The stage therefore keeps every guide and
removes every signal wire, and the router lays them all again. On the
lane that took under six minutes and routed clean. The finish stage does
not read the stage's ``5_4_eco.odb`` yet.

``make eco-bad`` built a bad copy of the routed lane by taking out its
two largest buffer trees and weakening an inverter, checked that the clean lane passed and
the bad copy failed on every kind of miss, ran the repair and checked
again. The repaired copy had to be free of misses and within 30 ps of the
clean lane's setup slack.

====================================  ==========  =========  ==========
Figure                                Clean lane  Bad copy   Repaired
====================================  ==========  =========  ==========
Slew, capacitance, fanout violators   0, 0, 0     353, 2, 2  0, 0, 0
Setup WNS (ns)                        0.247       -1.021     0.215
Hold WNS (ns)                         0.053       0.053      0.052
Router violations                     0                      0
====================================  ==========  =========  ==========

The repaired copy is 32 ps short of the clean lane's setup slack, so
``make eco-bad`` failed. A full reroute moves setup by a few tens of ps
from run to run (an earlier bad copy came out at 0.238 ns), and whether
the lost slack lies on a path through the rebuilt trees has not been
checked. The hold repair, the antenna round and a second repair round
have not run on any input yet, and the stage in this form has not run
on the chip (an earlier form ran on run C7's routed database,
``runs/logs/eco_trial_c7.txt``).

Files of the trial, not kept in the project any more: the bad copy was
written by a script that took out the lane's two largest buffer trees and
weakened an inverter; the flow's reports were read by a script that listed
the slew, capacitance, fanout and hold violators and the worst slacks.
Figures from the run of 2026-12-24 on the routed lane of run L7, 4
threads.
