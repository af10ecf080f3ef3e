==========================================
15 Input port hold at one corner a session
==========================================

Run 13 signed off run 12's layout with a hold slack of +4.6 ps, on the
input port path from p1_rx_data[56] to u_rxc1.word_data[56] at FF, while
the flow's final report gave that path +8.2 ps. The flow repairs hold with
a margin of 10 ps, so the two figures had to be brought together before
the margin could mean anything. Run 15 is the same netlist (RTL c45a8b6)
and the same routed database up to the routed ECO (flow commit 80040ec),
with a new ECO stage for input port hold. Sign-off's timing check was run
on it alone (``signoff run --only timing``); the whole sign-off run on
this layout is run 16.

1. Cause
========

A port budget counts from the clock arrival of the register nearest the
mean arrival of its domain, and the constraints choose that register when
they are read. Sign-off reads them at each corner alone. The flow had the
slow and the fast corner in one session, and then took the register that
is nearest the mean at both, which at FF is not the nearest. For port 1
that was u_txc1.rptr[0], whose early arrival at FF is 151.6 ps, against
149.2 ps for u_rxc1.spoiled, which sign-off took at FF. The launch of
every p1 input therefore came 2.4 ps later in the flow than in sign-off,
and its hold 2.4 ps better.

The rest of the gap, 1.1 ps on this path, comes from the port's drive and
the first buffer (29.2 ps in the flow, 28.0 ps in sign-off). The layout
tool's extraction gives 8% more wire capacitance in all than sign-off's
(median 10% a net, on run 15's layout), so data paths come out slightly
slower in the flow. That helps hold and costs setup.

Two further effects widen the port paths' exposure. The last hold repair
ran on global-route parasitics, before detailed routing and the routed
ECO. A port path also gets no clock reconvergence credit, because the
outside launch counts from an early arrival at the reference register and
the capture from a late one at the endpoint, 24 ps apart at FF with the
5% derates.

2. Fix
======

A new stage after the routed tree balance and threshold swap
(``flow/eco_ports.tcl``) loads the fast corner alone, extracts the routed
wires, reads each mode's constraints afresh so that the reference
registers are those of FF, and puts a hold buffer right before every input
port endpoint under 12 ps, the flow's hold margin plus 2 ps for the new
wires. Only the new cells may move, and the changed nets are routed
incrementally. It runs once in functional mode and once in scan shift,
whose ports count from the mean over every register of the test clock.

.. code-block:: text

   eco: func at fast, worst input port hold 5.8 ps at u_rxc1.word_data[56]$_DFF_P_/D
   eco: func, 18 input port endpoints under 12.0 ps, 18 hold buffers added
   eco: func at fast, routed, worst input port hold 12.3 ps at u_rxc1.word_data[33]$_DFF_P_/D
   eco: shift at fast, worst input port hold 10.3 ps at u_rxc1.word_data[33]$_DFF_P_/D
   eco: shift, 22 input port endpoints under 12.0 ps, 22 hold buffers added
   eco: shift at fast, routed, worst input port hold 12.1 ps at u_rxc1.word_data[21]$_DFF_P_/D

The flow's final timing is now also taken as sign-off takes it: one
session for each mode at each corner (``flow/report_corner.tcl``), with
the extracted wires read before the constraints. ``make timing-sides``
sets those figures beside the last sign-off run's
(``scripts/timing_sides.py``).

3. Results
==========

The table compares the worst input port hold at sign-off before and after
the stage.

==================================  ==============  ==============
Figure                              Run 13 (run 12  Run 15
                                    layout)
==================================  ==============  ==============
Input port hold, func, FF           +4.8 ps         +13.6 ps
Input port hold, func, TT           +10.4 ps        +22.8 ps
Input port hold, shift, FF          +4.6 ps         +12.8 ps
Input port hold, shift, TT          +9.4 ps         +21.9 ps
Worst hold, both modes              +4.6 ps         +6.2 ps
Worst setup, func, SS (core_clk)    +64.7 ps        +64.7 ps
Hold buffers added by the stage     --              40
==================================  ==============  ==============

The worst hold is now the path from u_intake.desc_cdb_q[82] into the
command queue's write data at FF (+6.2 ps, hif_clk to core_clk), which the
stage leaves alone because it touches only port paths.

The flow's figures beside sign-off's on run 15, worst path of each check
(gap is flow minus sign-off; "flow at it" is the flow's slack at
sign-off's worst endpoint):

.. code-block:: text

   mode   corner check           flow  sign-off    gap  flow at
   func   SS     setup           59.7      64.7   -5.0     61.4
   func   SS     hold            23.2      22.6   +0.6     23.2
   func   SS     input hold      42.8      42.2   +0.6     43.9
   func   TT     setup          303.9     308.1   -4.1    306.5
   func   TT     hold            16.1      15.4   +0.7     16.6
   func   TT     input hold      22.9      22.8   +0.1     22.9
   func   FF     setup          373.0     385.2  -12.2    373.0  over tolerance
   func   FF     hold             8.3       6.2   +2.0      9.1
   func   FF     input hold      13.9      13.6   +0.3     14.3
   shift  SS     setup         4089.5    4089.5   +0.0   4089.5
   shift  SS     hold            23.2      22.6   +0.6     23.2
   shift  SS     input hold      41.2      38.1   +3.1     41.2
   shift  TT     setup         4280.0    4283.1   -3.1   4281.1
   shift  TT     hold            16.1      15.4   +0.7     16.6
   shift  TT     input hold      20.7      21.9   -1.2     20.9
   shift  FF     setup         4381.4    4384.3   -2.9   4381.4
   shift  FF     hold             8.3       6.2   +2.0      9.1
   shift  FF     input hold      13.3      12.8   +0.5     15.4

Every hold figure agrees within 3.1 ps, and setup at SS within 5.0 ps.

4. Open
=======

- Setup at FF is reached on the scan lock-up latches, which close on the
  falling edge, and there the two figures differ by 12.2 ps. Both timers
  find the same clock reconvergence credit for scan_lockup_5_1 at FF
  (25.9 ps in the flow, 26.0 ps at sign-off), but the layout tool's timer
  puts 15.0 ps of it into the setup check and 10.9 ps into the latch's
  borrow limit (its report lists it as the CRPR difference), while
  sign-off's timer puts all of it into the check. With the whole credit in
  the check, the flow would read 383.9 ps against sign-off's 385.2 ps.
  Both of the timer's reconvergence modes were tried, and neither moves
  the credit into the check (same_pin, its default, gives 373.0 ps, and
  same_transition 357.9 ps). No other setting was tried. The slack is
  373 ps, so the gap decides nothing, and this row stays over the 5 ps
  tolerance.
- The flow's setup figures are 3 to 6 ps below sign-off's on long
  core_clk paths, from the extraction difference above.
- Hold inside the block (register to register) is repaired only before
  routing, so the +6.2 ps above has no routed repair behind it.
