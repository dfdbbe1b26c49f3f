final-03: port buffers and hold at the track inputs
===================================================

Two runs on the grid of pdn-01, each on the netlist of its time, show two
faults that the flow's own report missed or passed over. Sign-off was run on
each routed DEF with the checks named below.

final-03, 69,119 cells
----------------------

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: halo_e_in_data[38]
    figures: die_area_um2=21528 core_area_um2=20262 cell_area_um2=12186 wire_length_um=5.2537e+05 setup_slack_ns=0.013189 hold_slack_ns=0.003939

Timing repair after the tree and after global routing may remove buffers,
and it removed the buffer of one halo input. The flow now sets
``SKIP_BUFFER_REMOVAL``, so repair keeps every buffer and sizes it instead.

final-04, 70,443 cells
----------------------

::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        38 of 42 items passed
          fail hold/func/FF: -0.006918 ns (at least 0), trk_l3_word[5] to u_lane3.port_word[5]$_DFF_P_/D; 2 of 31862 endpoints miss, by 0.01291 ns in all
    figures: setup_slack_ns=0.021464 hold_slack_ns=-0.006918

Every port was buffered. Two track inputs missed hold at TT and FF, in both
modes. Input delays count from the register nearest the mean clock arrival,
with a minimum of 0, so a port register clocked later than the mean keeps
only the input buffer's delay against its hold time. Hold was repaired after
the tree and after global routing with 10 ps of margin, and the latencies of
the routed tree moved by more. The margin is now 20 ps.

=============================  ==============  ==============
figure                         final-03        final-04
=============================  ==============  ==============
netlist cells                  69,119          70,443
placement WNS / TNS (SS)       -11.5 / -33.5   -19.6 / -148.6
setup slack, SS (sign-off)     +13.2 ps        +21.5 ps
hold slack, FF (sign-off)      +3.9 ps         -6.9 ps
router violations              0               0
global route overflow          471 tracks      395 tracks
design area                    14,874 um2      15,220 um2
drop on VDD, SS (flow)         34.0 / 4.1 mV   20.5 / 3.8 mV
=============================  ==============  ==============

The drop figures are the flow's worst and mean with bumps 50 um apart. Not
checked: clocks by sign-off (last passed in final-02), the kit's DRC and LVS
decks, power and IR drop by sign-off, equivalence.
