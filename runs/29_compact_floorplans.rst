=========================================
29 Compact outline, floorplan attempts
=========================================

These runs lay release 1.3's sources (ECO 3's synthesis) out in the
compact outline of *maize_mre specification*, section 16, after the plan
review of section 6 of *maize_mre design review*. Each attempt ran ``make
compact-grt`` in the working tree (floorplan, placement, clock trees and
global route with their repairs) on three or four pinned CPUs, and was
judged on the placed and routed timing at SS, the global router's
overflow and its congestion report, and the layout picture. Only the
centre band's regfile arrangement changed between attempts; the outline,
bands, pins, grid and settings of ``flow/config_compact.mk`` stayed as
planned. The starting utilization measured 65.72% (plan 65.8% within
0.5).

1. Results
==========

The table below gives each attempt. Setup is core_clk's worst at SS, on
placement wires, after the clock trees and on global routes. Overflow is
the number of gcell edges over their adjusted capacity (the flow reserves
half of each layer's tracks) in the first and the last global route of
the stage; every one of them still had free tracks. Release 1.0's flow
gave 23 and 17 (run 27's layout).

=======  ==================================================  ========  ========  ========  =========
Attempt  Regfile row, west to east                           Placed    Trees     Routed    Overflow
=======  ==================================================  ========  ========  ========  =========
1        rx1 and tx1, tx0 and rx0 back to back, pins out,    +83.1     +19.7     +99.6     60, 52
         in the middle of the band
2        each port's stores across its own channel; rx1 on   +78.8     +15.7     +90.9     45, 38
         the south band, tx1 in the middle, port 0 north
3        port 1's channel under the bank channel mouths;     -2.5      +21.3     +100.9    114, 95
         port 1 south, port 0 north
4        as 3, all four in the middle of the band            +63.6     +35.2     +101.9    57, 53
5        as 3, all four hanging from the north band          +62.9     +14.7     +97.0     63, 50
=======  ==================================================  ========  ========  ========  =========

Hold at FF was +10.0 to +10.6 ps after the trees and the global route in
every attempt, and no other clock came near its period.

2. Causes
=========

Every overflowed edge was horizontal and lay at a regfile's edge. A
regfile blocks M1 to M4, so over it only M6 carries horizontal wires, and
the gcells at its edges have an adjusted capacity of 6. The traffic that
crosses the row, between the intake, arbitration and sequencer in the
west of the band and the port logic and east-edge pins, has the 59.34 um
of the band less the 33.6 um of a store, plus M6 over it.

* Attempt 1 put the pins of port 1's receive store on its west face, in
  front of the densest part of the band, and its port-clock write side
  crossed the other three stores: 39 edges at that face alone
  (x = 116.9 to 117.4 um).
* A regfile has every pin on one face, its write and read sides alike, so
  attempt 2 faced each port's two stores across a channel of their own.
  Port 1's transmit store, in the middle of the band, and port 0's
  receive store, hanging from the north band, met back to back and closed
  the band from y = 98 to 143 um.
* Attempt 3 put port 1's channel under the mouths of the bank 2 and 3 and
  bank 6 and 7 channels, so that no store stands in front of a mouth, but
  its two heights closed 57 of the band's 59.34 um behind port 1's
  transmit and port 0's receive store, and 95 edges overflowed there.
* Attempt 4 kept every store at one height, in the middle, with two
  lanes of 12.9 um: 22 edges at the west side of port 1's receive store
  and the rest at the pin faces.
* Attempt 5 hung every store from the north band, with one lane of 24.5
  um below. Port 0's stores and port 1's transmit store had no overflow
  left; all 50 edges lie at port 1's receive store, the west end of the
  row, from x = 100 to 120 um and y = 100 to 140 um, where the band's
  east-west traffic meets it.

3. Decision
===========

No attempt met the plan's gate of no more overflow than release 1.3's 23
edges. Attempt 2 had the fewest edges but three clusters, one of them at a
wall across most of the band; attempt 5's are confined to one store and
leave every mouth and both channels clear. Attempt 5 was therefore routed,
to judge its routability by the detailed router's DRC count. The router
reached 0
violations in fewer iterations than release 1.0's layout did, as listed
below, and the global-route gate stays a listed miss of this release.

.. code-block:: text

   detailed route, violations after each iteration
   release 1.0 (run 27)   6424  1672  942  839  690  555  5  5  ...  0
   release 2.0 attempt 5  5789   993  328  129   84    1  0

Attempt 2 was not routed. The arrangement of attempt 5 is the one that
the specification, section 16.3, describes and ``flow/macros_compact.tcl``
builds. Its sign-off is run 30.
