Production revision on main
===========================

``lra_eco`` was built on main's ``lra`` of record "Port registers on the trunk" (SIGNOFF PASS at 88530af),
whose RTL carries the mended bank assertion and whose ``shift`` mode times ``scan_en``. The run began at commit
d5b98e5, whose stages for it are those of 88530af.

Run
---

``make flow-handoff-eco REV_AFTER_lra=`` in the project folder, in the build folder of that record, so that
the base's stages were not checked again. Routing ran at 12 threads and the other sessions at 8.

==========================================  ==========  ==========  ==========  ==============  =======
Stage                                       Time (s)    Setup at    Hold at ff  Slew pins over  Markers
                                                        ss (ns)     (ns)        1.0 ns at ss
==========================================  ==========  ==========  ==========  ==============  =======
ECO (``eco/lra_eco.tcl``)                   118
route of every net                          2,561       +0.280      +0.045      788             7
mend round 1, route of every net            3,333       +0.112      +0.047      533             9
mend round 2, route of every net            2,857       +0.188      +0.048      350             10
mend round 3, changed and marked nets       1,795                                               569
==========================================  ==========  ==========  ==========  ==============  =======

Each row's timing and slew figures are the next mend round's reading of that route's extraction before its
repair, with the production revision's 60 ps of hold uncertainty; the markers are the held route's own count
after its antenna rounds. The ECO added 108 cells and resized 191 against the base's 122,596 instances, and
changed 669 nets; it held 1,334 clock nets.

Transition
----------

The worst slew pin stood at 1.78, 2.71 and 1.69 ns after the three routes of every net. Thirteen of the pins
over 1.0 ns in every reading are the clock trunk's: the root's output and the twelve spine inputs, at 1.13 to
1.21 ns. The base's post-route repair sized the root to ``inv_12`` for the rising edge (record "Clock edges at
the trunk"), and the production ECO holds the clock tree as the base left it, so no round of the ECO can mend
them. A base whose root net stays under 1.0 ns is needed first.

The third round routes only its changed and marked nets around the held wires (197 nets, with 301 held nets
near the changed cells freed), and its route ended at 569 markers, 116 held nets among their sources; the
fourth round's check of the merged database counted 76 markers above li1 on 66 nets. As on the earlier
attempts (record "Routing every net after the repair"), a route of changed nets around the held wires does not
converge on this placement.