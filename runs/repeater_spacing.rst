Repeater spacing on the routed top
==================================

The top's long wires get a repeater at most 800 um apart
(``max_wire_length`` in flow/periphery.tcl). The floorplan check now
holds every level that sets the bound to it. For each signal net it
takes the Manhattan distance between the centre of the driver's pin and
the centre of each load's pin on the DEF that it reads, and it fails on
any net with a load farther than the bound. An input port counts as a
driver and an output port as a load. Clock nets are left out and only
counted: the four hops of the trunk measure 804 to 810 um, because its
buffers stand on planned 800 um points and their pins lie a few microns
inside the cells, and two nets of the tree builder's tree measure 835 and
850 um. Sign-off holds the slew and skew of both. The partition sets no
bound, and its check prints the item as ``n/a``.

The check ran as make runs it (``check-floorplan-periphery``), with
``DEF=build/periphery/6_eco.def`` in the environment::

   floorplan wire_length    FAIL  22 of 22425 signal nets with a load more than 800 um from the driver {net26836 1572 um} {net30913 1567 um} {net31246 1559 um}, clock nets left out (6 over)

The 12 longest nets (1,449 to 1,572 um) cross two banks: eight run
between the east return half (x = 4,910 to 4,940 um) and the event
builder in the centre gap, and four from the centre gap to cells between
banks 1 and 2. The other ten measure 803 to 891 um. The
design review's row 38 gives 20 nets, and the difference was not
traced.

Cause
-----

The flow was run again from the top's power grid database in
build/hD/probe800 with the flow's scripts, and its ECO DEF came out
byte for byte equal to build/periphery/6_eco.def. The check on each
stage's DEF gives:

.. list-table:: Signal nets with a load over 800 um, by stage
   :header-rows: 1

   * - Stage
     - Nets over 800 um
     - Longest
   * - placement
     - 71, and ``clk`` and ``ring_clk`` before their trees
     - 1,699 um
   * - clock tree
     - 399
     - 1,867 um
   * - routing
     - 23
     - 1,602 um
   * - routed repair (ECO)
     - 22
     - 1,572 um

Placement's repair takes the bound and still leaves 71 nets over it. It
reports 78 long wires and inserts 7 buffers when run again on the
placed database, while the same call with a bound of 500 um cuts every one. The
setup repair of the clock tree stage takes out 849 buffers and puts in
1,221 with no bound, which makes 399. The route stage's repair on the
global routes brings that down to 23. The routed repair does not cut a
routed net for its length alone, so handing it the bound, as the routed
repair now does (tools/README.rst), changed nothing.

Runs
----

Each ECO ran on a copy of build/periphery/6_route.odb in its own folder
(``LEVEL=periphery BUILD=build/hD/... flow/eco.tcl``). Timing is the
flow's own, on its extraction with the kit's slow and fast rules, and the
slew is held against the constraints' 0.75 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Bound in the routed repair
     - Probe: long nets cut again
     - Probe: clock stage repaired again
   * - folder
     - build/periphery
     - build/hD/periphery
     - build/hD/probe_cut
     - build/hD/probeA
   * - setup WNS (ss)
     - +0.151 ns
     - +0.151 ns
     - +0.242 ns
     - +0.191 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS
     - +0.130 ns
     - +0.130 ns
     - +0.131 ns
     - +0.146 ns
   * - worst slew
     - 0.592 ns
     - 0.592 ns
     - 0.559 ns
     - not measured
   * - signal nets over 800 um
     - 22
     - 22
     - 0
     - 28
   * - clock nets over 800 um
     - 6
     - 6
     - 6
     - 6
   * - cells, area without macros, taps and fill
     - 18,025, 186,022 um2
     - 18,025, 186,022 um2
     - 19,599, 189,601 um2
     - not measured
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0

The worst slew before is at ``g_bank[1].u_write._104_/A``, one of the
loads 1,451 um from the centre gap. Both probes are copies of a flow
script in the build folder and are not committed. The first removes the
routes of the 23 long nets before the routed repair, repairs the limits
with a bound of 500 um (a value found by trial), places, routes globally
and in detail again, and then runs the rest of flow/eco.tcl. It also
needed other names for the diodes at block input pins: a repair that
buffers a net into a pin that already has a diode from the route stage
asks for that diode's name again, the new diode is not made, and the ECO
stops. The second adds a repair of the limits after the clock tree
stage's setup repair and runs routing and the ECO unchanged.

Spoiled case
------------

tests/cases/floorplan/wire_length.tcl gives the partition a bound equal
to its die's half perimeter (1,841 um), which no net inside the die can
exceed, and places one register of the configuration ring twice that far
east of the die. The check without the move passes, and with it the case
runner (``make check-floorplan-cases``, in a clone of the repository
with a copy of build/column_readout) fails the item::

   floorplan wire_length    FAIL  5 of 17876 signal nets with a load more than 1841.12 um from the driver {u_column_config.held\[0\] 5155 um} {u_column_config._037_ 5149 um} {u_column_config.held\[3\] 5148 um}, clock nets left out (0 over)

With the move left out of the case, the runner stops with ``floorplan
case wire_length: the check passed a spoiled layout``.

Not run
-------

No sign-off ran on any of these layouts, and none of them replaces
build/periphery. The spacing stays broken on the top's current layout
until one of the flow changes above, or another, is made and signed off.

Release 1.1
-----------

The floorplan check counts the clock ports' nets as clocks before the
tree as well. On the top of release 1.1 (flow of commit 0aa65ab) the
item passes on the placed layout (0 of 22,562 signal nets over 800 um)
and on the final one (0 of 23,626). On the final layout of the commit
before, fa0f37a, it had failed on two nets of 864 um, from slew buffers
to repeaters that the ECO's antenna repair put in place of diodes
(``antbuf41018`` and ``antbuf41871``); the ECO still does not split a
net that its antenna repair lengthens, so such a net can come back with
another layout.

Final layout
------------

The ECO runs after the placed layout is checked, and its antenna repair
can still put a buffer far along a net. The wire_length item therefore
also runs on the top's final DEF, as ``make check-floorplan-final``,
which ``make checks`` runs after the layout is built. It passes only the
item to the floorplan check (``ITEMS=wire_length``). The utilization
items would count fill there, and the other items were held on the
placed layout, so they print ``n/a``. A name in ``ITEMS`` that no item
has fails the check, and so does a missing DEF.

On the release 1.1 final DEF (flow of commit 0aa65ab, SHA-256
5cdf781f2616761c) on commit 2b0727f::

   floorplan wire_length    pass  0 of 23626 signal nets with a load more than 800 um from the driver , clock nets left out (5 over)
   floorplan check of periphery (build/periphery/7_final.def): pass

The spoiled case tests/cases/floorplan/final/wire_length.tcl takes the
first antenna buffer of the ECO (``antbuf37394``, driven from
``g_bank[3].u_read``) and places it 900 um east of its driver, as an
antenna repair that puts a buffer where a diode stood at the far end of
a net would. ``make check-floorplan-final-cases`` runs it on the same
DEF, and the item fails::

   floorplan wire_length    FAIL  1 of 23626 signal nets with a load more than 800 um from the driver {_1443_ 916 um}, clock nets left out (5 over)

With a case that changes nothing, the runner stops with ``floorplan case
wire_length: the check passed a spoiled layout``. With ``ITEMS`` set to
a misspelt name the check fails on ``no such item``, and with no final
DEF the target stops before the check.

The cause is not mended. flow/eco.tcl is unchanged, so a later layout
can again come out of the ECO with such a net, and ``make checks`` will
then fail until the ECO or the flow before it is changed. The pre-1.1
layout with the two 864 um nets is no longer in the build folder, so
the final check was not run on it.

Release 1.5
-----------

That happened on the first 1.5 top: ``make checks`` stopped on the
final check with two nets out of the ECO stage, a repair buffer's net of
922 um and one behind an antenna buffer of 865 um.

.. code-block:: text

   floorplan wire_length    FAIL  2 of 24220 signal nets with a load more than 800 um from the driver {net35359 922 um} {net39551 865 um}, clock nets left out (5 over)

The ECO stage now ends with the route stage's own step for such nets
(``split_long_nets``): a ``buf_8`` partway on any net whose driver lies
more than 95% of 800 um from a load, then placement and another routing
round. On the layout of commit eb6fa12 it placed three buffers, and on
the released layout of commit 2b4284a one; the final check passes on
both. On the first of them:

.. code-block:: text

   long nets: round 1, 3 buffers
   routing spacing round 1: 0 violations, 0 antenna nets
   floorplan wire_length    pass  0 of 24223 signal nets with a load more than 800 um from the driver , clock nets left out (5 over)
