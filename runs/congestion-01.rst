congestion-01: global route overflow at the track stores
========================================================

The global route of pdn-02 ended with an overflow of 568 tracks on 556 gcell
edges, while the detailed router left no violation. A rebuild of pdn-02 in a
separate folder gave the same figure and the same design area (15,391 um2),
and the map below is read from that rebuild. Every overflowed edge is one or
two tracks over the capacity after the platform's 25% layer adjustment, and
none is over the physical tracks::

    [INFO GRT-9010] 556 gcell edges exceed the adjusted capacity by 568 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (125.4, 61.6) (127.7, 63.8) um: 109% of what detailed routing can fill; 0.5% of the die is above 100%.

Where the overflow lies
-----------------------

The gcell capacity and usage of each layer were read from the database after
the first global route, which gives the layer totals of the flow's report.
Regions are columns over the track stores, from y = 30 um in the pair array
to the top of the histogram row (y = 112 um). A column is about 1.5 um wider
than its store on each side.

================================  ====  ====  ====  ====  ====  ====  =====
region                            M2    M3    M4    M5    M6    M7    total
================================  ====  ====  ====  ====  ====  ====  =====
u_store2 column (x 118 to 129.5)  51    4     148   0     253   1     457
u_store1 column (x 60.5 to 72)    8     1     16    1     54    0     80
u_store3 column                   1     0     3     0     5     0     9
u_store0 column                   0     0     0     0     1     0     1
rest of the die                   4     0     17    0     0     0     21
total                             64    5     184   1     313   1     568
================================  ====  ====  ====  ====  ====  ====  =====

Within the u_store2 column, the overflow lies on M6 over the macro (175),
on M2, M4 and M6 in the rows below it (30, 102 and 37), in the gap up to the
histogram row (17, 32 and 21), and on M6 over the histogram macro above it
(18). The channel mouths between the histogram macros, the store pin faces in
the channels and the rest of the pair ring are free of overflow. The channels
themselves are lightly used (M2 at 10.7 of 14.8 tracks a gcell in the pair-1
channel).

Cause
-----

A track store obstructs M1 to M4, so M6 is the only horizontal layer across
it. The macro grid of pdn-02 put M6 straps at 2.7 um over every register
file, the stores included, and these take 6.3 um of a store's 28 um height
(23%), against 10% for the core's M6 straps elsewhere. Over u_store2 and
u_store1, M6 was then full in every gcell (9.0 of 8.9 tracks at the adjusted
capacity).

The stores face their partners across the pin channels, so the inner store
of each pair (u_store1, u_store2) stands between the pair logic in the middle
of the core and its channel. 732 nets have a bounding box across the rows of
u_store2. Traced through buffers to their ends, they are the pair ring
(211, with the ring's own wires and the lane inputs to it), the store write
data from the crossbar and the crossbar itself (125), the read data of
u_store2 and u_store3 (76), the east halo links and their scan registers
(182), and the testers (18). Wires that found no room on M6 went round the
ends of u_store2. The read data of u_store2 and u_store3 (128 nets) lands on
cells placed just below u_store2 (x about 124 um, y 56 to 59 um), and in the
pair array under the stores, from x = 112 to 140 um, wires, straps and the
adjustment already take 94% of the M4 tracks and 98% of the M6 tracks. The detours therefore overflow M2 and M4
directly under u_store2. u_store2 carries more than u_store1 because the
east halo links and the east half of the ring also cross it.

Fix
---

Two changes were made, and each was judged at global route.

* The track stores have a macro grid of their own, with M6 at the core's
  pitch of 5.4 um. M5 and M7 keep the straps of pdn-02, and the histogram
  macros keep their grid unchanged. A store is still crossed by five M6
  straps of each rail, and a histogram macro by six. With this change alone
  the overflow fell to 478 (M6 from 313 to 231).
* A soft placement blockage covers the rows under each pin channel and its
  inner store, one store gap (6.48 um) high. It is written by the floorplan
  script with the macro places. With both changes the overflow fell to 354.

Lowering the layer adjustment was tried on the first trial's database and was
not taken, since it changes the measure, not the wiring. With 15% on M6 and
M7 the overflow read 205, and with 15% on M4 to M7 it read 107.

Results
-------

The "before" column is the flow's report on pdn-02. The "after" column is the
run with both changes, from synthesis to GDS, on the same netlist.

===================================  ==============  ==============
figure                               pdn-02          congestion-01
===================================  ==============  ==============
global route overflow                568             354
overflowed gcell edges               556             345
overflow on M2, M4, M6               64, 184, 313    57, 113, 184
overflow in the u_store2 column      457             254
router violations                    0               0
flow's final setup slack (WNS)       +42.5 ps        +38.5 ps
flow's final TNS                     0               0
flow's final hold slack              +8.0 ps         +8.8 ps
design area                          15,391 um2      15,344 um2
cells after routing                  84,920          84,169
===================================  ==============  ==============

The remaining overflow lies in the same columns: 254 tracks at u_store2
(M6 141, M4 81, M2 32) and 78 at u_store1, where the blockage did not help
(56 with the grid change alone). It is still one or two tracks over the
adjusted capacity on each edge. The detailed router had no violation left
after its iteration 5, where the rebuild of pdn-02 still had one. Moving the
east halo pins off the store band was considered, but the gap between the
stores and the histogram row (6.48 um) is too short for 226 pins.

Sign-off on the new layout
--------------------------

Sign-off's drop and slack checks were run on the layout with both changes
(``--only ir,slack``). The thinner M6 over the stores moves the worst VSS drop
onto a store, well inside the limit, and the worst VDD drop stays at a
histogram register file::

    PASS  slack        42 of 42 items passed
    drop/VDD  1.7279 % (at most 3), 12.1 mV at u_lane3.u_hist.u_ram_b1_odd.u_ram
    drop/VSS  1.2887 % (at most 3), 9.02 mV at u_pair.u_store3.u_ram

==================================  ===============  ===============
sign-off figure                     pdn-02           congestion-01
==================================  ===============  ===============
setup slack, func at SS             +43.4 ps         +41.4 ps
hold slack, func at FF              +6.8 ps          +7.6 ps
static drop, VDD                    1.73 %           1.73 %
static drop, VSS                    1.24 %           1.29 %
==================================  ===============  ===============

Not checked
-----------

Sign-off's routing, DRC and LVS checks and the floorplan check were not run
on this layout by itself; the next whole sign-off run covers them. No second
run was made from the same inputs, so the spread of the overflow from run to
run is unknown.
