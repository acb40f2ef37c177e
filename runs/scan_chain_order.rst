Scan chain order and routing demand
===================================

The partition's global route had not converged on any floorplan or placement setting (``part_routing_room.rst``).
The horizontal layers carried twice the demand of the vertical ones, which pointed at long horizontal nets rather
than at the local density. We measured the half-perimeter of every signal net of the combined trial's tree
database in x and in y, by net length:

==============  ========  =============  =============
net length      nets      x (um)         y (um)
==============  ========  =============  =============
under 20 um     51,136    88,004         67,245
20 to 50 um     6,970     160,524        67,388
50 um and more  4,855     301,262        60,982
all             62,961    549,790        195,615
==============  ========  =============  =============

Of the nets at least 40 um wide, 2,916 were scan links (a net to an ``SI`` pin), averaging 68 um in x and adding
up to 198,097 um, a third of all horizontal wiring in the partition.

Cause
-----

``flow/common/scan_chains.tcl`` took the flops in a serpentine over the placed rows. It runs after global
placement, where the flops are not yet on rows, so nearly every flop had a y of its own. Each "row" then held one
or two flops, and the serpentine jumped across the core at every step.

Fix
---

The flops are now grouped in horizontal bands of sqrt(3A/N) height (A the area that the clock's flops spread over,
N their number), rounded to whole rows, and taken in a serpentine over the bands. This is the strip height that
gives the shortest serpentine through N points spread over A. The partition gets 50 bands of 13 rows for its
7,310 flops. The top's core clock gets 43 bands of 34 rows for 11,547 flops, and its ring clock 6 bands of 10 rows
for 163.

Result
------

The partition from the placement of run 25/02 (density 0.50), with only the scan order changed, through its tree
and one pass of global routing with ``-congestion_iterations 0``, in a scratch build:

==========================  =====================  =====================
figure                      rows (run 25/02)       bands
==========================  =====================  =====================
M2 demand                   81.7%                  39.6%
M4 demand                   --                     29.4%
overflow, first pass        249,734                22,041
WNS after the tree          +0.4 ps                +3.9 ps
hold after the tree         +7.8 ps                +6.8 ps
==========================  =====================  =====================

The combined trial (density 0.60 and lower adjustments on M2 and M4) was run the same way. Its horizontal wiring
fell from 549,790 to 243,769 um, the vertical went from 195,615 to 199,305 um, and the first-pass overflow from
152,261 to 22,344. Its settings gained nothing over the committed ones with the bands, so they stay as they are.

The top's first pass on the new chains (the partition views of 04:14, trunk unchanged) went from 3,433,806 to
623,004 of overflow, with M2 from 206.8% to 47.5% of its usable tracks.
