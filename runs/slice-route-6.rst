slice-route-6: the crossings routed first, and their buffers held over their tracks
====================================================================================

slice-route-5 left the top with 9 landing pins of bank crossings over the
320 ps slew limit at SS on the sign-off's extraction (worst
``cross_land5318/A``, 351.2 ps), and listed the item as a fault of that
extraction. This run tried the item again as a layout problem. Each trial
ran on a copy of release-1.1's build folder from the stage it changed (4
threads a stage, 8 for detailed routing), was judged at global route first,
and was taken to the sign-off's electrical and slack groups
(``signoff run signoff/l2s_slice.toml --only electrical,slack``) only when
global routing had no overflow and met timing after repair. Figures named
"sign-off" come from that command on the trial's layout; "judge Elmore" is
the Elmore delay from launch pin to landing pin computed on the sign-off's
own SPEF (``parasitics/SS.spef``) by a script outside the repository, the
same computation as in slice-route-5.

Two facts, read from the technology LEF and from release-1.1's layout,
steered the trials:

* The top layer's width table allows M7 wires of 0.032, 0.16, 0.288 um and
  wider only, and any wire wider than 0.033 um needs 0.072 um of spacing.
  A wire of twice the width is not legal, and the next legal width blocks
  two tracks on each side. A first trial with twice the width was stopped
  in its repair stage once this was read; width was not tried further.
* Over release-1.1's 3,980 crossings, 1,388 cross the south banks, and
  their tracks crowd the middle of the die: 69 to 90 crossings in every
  10 um between x = 230 and 300 um, against about 146 free tracks. Six of
  the nine pins over the limit were there.

Trials
------

========= ==================================================== =============================== ===============================
trial     change                                               global route                    result
========= ==================================================== =============================== ===============================
E         south crossings on every second track, with a        overflow over bank 2 beside the stopped at global route
          spacing rule of twice the M7 spacing, and routed     gap between the south banks
          first (below)                                        (horizontal demand where the
                                                               banks leave none)
F         as E on both sides                                   overflow, 58% of the die over   stopped at global route
                                                               capacity
H         mem\_ pins at 11 tracks in place of 7, so that the   overflow in the north strip at  stopped at global route
          south strip's registers and the crossings spread     (482, 487) um after the new
          (358 um in place of 228), routed first               placement
G         every crossing routed first, at most its pins' span  setup -33.6 ps before repair,   sign-off: 1 pin over,
          and 5 um                                             +2.0 ps after; no overflow      ``cross_land8026/A`` 408.9 ps;
                                                                                               setup +12.9 ps, hold +2.4 ps
G-a       G, with the crossings held to M6 and M7              setup -134.7 ps before repair,  stopped at global route
                                                               -62.2 ps after
G-b       G-a with a margin of 2 um                            as G-a                          stopped at global route
G-c       G, then in the ECO stage the 14 crossings whose      --                              largest router RC product rose
          wire R x C reached 170 ps routed again with the                                      from 221.9 to 253.2 ps; not
          spacing rule                                                                         judged
G-d       as G-c at 150 ps (32 crossings)                      --                              largest RC product 244.7 ps;
                                                                                               not judged
V-a       G, with both buffers of every crossing put back      overflow in the south strip     stopped at global route
          over its track after repair and fixed once legal     after repair (GRT-0232)
V-b       V-a for the crossings over the north banks only      see below                       see below
V-c       V-b with only the spine-side buffer fixed            setup -48.7 ps after repair     stopped at global route
V-d       V-b, and the south crossings' spine-side buffer      setup -66.4 ps before repair,   the finishing stage stopped:
          fixed too                                            -20.2 ps after (one endpoint)   6 crossing wires touched other
                                                                                               nets' metal (RCX-0577)
========= ==================================================== =============================== ===============================

Routing the crossings first (G)
-------------------------------

The router can be told, for each net, a greatest length; such nets are
routed first and give way last. The stages of global and detailed routing
give every crossing its pins' span plus 5 um (``route_crossings_first`` in
the flow, its one command of the router's own in ``tools/``). Against
release-1.1, on the same placement:

=============================== ============== ==============
judge Elmore delay              release-1.1    G
=============================== ============== ==============
crossings at 130 ps or more     10             3
crossings at 120 ps or more     26             11
crossings at 110 ps or more     102            97
largest                         145.2 ps       172.6 ps
=============================== ============== ==============

Routed first, fewer crossings reach the slow end (3 at 130 ps or more
against 10), but one went further than any before. The one pin left over
the limit sits at the end of ``cross_wire7996``: its launch buffer
stands in the spine at (228.69, 307.26) um and its landing buffer in the
north strip at (221.45, 496.53) um, and its 172 um run of M7 lies at
x = 215.95 um, so that the wire steps 13 um west through M5, M6 and M7 in
the spine before it reaches the run. Those steps are 1.41 kOhm ahead of the
run's 43.7 fF. The next crossings by judge Elmore delay (``cross_wire5950``
134.3 ps, ``cross_wire4574`` 131.9 ps, ``cross_wire8002`` 126.6 ps) all
have their launch and landing buffers 8 to 31 um apart in x: repair and
placement improvement in the repair stage had moved one buffer of the pair
away from the track that the crossing was given.

Holding the buffers over their tracks (V-b)
-------------------------------------------

After the repair stage's repairs, each buffer of a crossing over the north
banks is put back at its track's x, legalized, and fixed (FIRM) before
placement improvement. Between launch and landing buffer the x offset over
all crossings fell from a median of 4.75 um and a 90th percentile of
30.0 um (release-1.1, repair stage) to 0.38 and 1.35 um where both sides
were held (V-a). Holding the south crossings too (V-a) crowded the south
strip's middle, where 1,388 buffers stand at the crossings' tracks, and
the global route after repair overflowed there; the north strip and the
spine edge take theirs.

V-b on the layout, against G and release-1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - G
     - V-b
   * - global route, setup before repair
     - -76.0 ps
     - -33.6 ps
     - -38.0 ps
   * - global route, setup after repair
     - +6.7 ps
     - +2.0 ps
     - +15.4 ps
   * - routed (router), setup / hold
     - --
     - +38.0 / 5.5 ps
     - +28.4 / 7.5 ps
   * - routing markers after the ECO stage
     - 0
     - 0
     - 0
   * - router's largest crossing R x C
     - 242.3 ps
     - 221.9 ps
     - 178.8 ps
   * - crossings with a router R x C of 170 ps or more
     - --
     - 14
     - 2
   * - worst landing slew on the flow's extraction at SS (own check wire-slew)
     - 292.0 ps (``cross_land10690/A``)
     - --
     - 246.7 ps (``load_slew14021/A``)
   * - sign-off: pins over 320 ps at SS
     - 9
     - 1
     - 1
   * - sign-off: worst pin
     - 351.2 ps (``cross_land5318/A``)
     - 408.9 ps (``cross_land8026/A``)
     - 346.0 ps (``cross_land6742/A``)
   * - sign-off: setup / hold slack
     - +6.6 / 3.2 ps
     - +12.9 / 2.4 ps
     - +35.0 / 7.5 ps

The sign-off's electrical group still fails on one pin, in both modes and
at every corner (346.0 ps at SS, 338.5 at TT, 335.0 at FF). Its wire,
``cross_wire6712``, crosses bank 2 from a launch buffer in the spine at
(221.18, 184.95) um to a landing buffer in the south strip at
(255.58, 4.32) um: a south crossing, whose buffers V-b leaves free. Its M7 run
lies at x = 255.44 um, above the landing buffer and 34 um east of the
launch buffer. In the
sign-off's SPEF the wire has 3.26 kOhm and 57.5 fF, 20.2 fF of it to each of
two neighbouring crossings (``cross_wire3910``, ``cross_wire10430``) and
43.5 fF on the far node of its M7 run, which lies behind 0.98 kOhm of steps
in the spine; its judge Elmore delay is 144.7 ps.

Outcome
-------

* V-b is taken into the flow (``flow/9_repair.tcl``, ``flow/backend.tcl``,
  ``tools/route_priority.tcl``): the sign-off's slew misses fall from 9
  pins to 1 and its worst reading from 351.2 to 346.0 ps, and setup and
  hold slack at sign-off rise from +6.6 and +3.2 ps to +35.0 and +7.5 ps.
  ``make signoff`` from a clean clone of the commit rebuilds it
  (make-signoff-3).
* The item is no longer listed as a fault of the sign-off's extraction.
  That extraction still reads long straight runs slower than the flow's
  (slice-route-5), but G and V-b moved its reading by layout alone, and the
  pin left over is a crowded crossing with a detour at its launch end.
  ``signoff/pending`` lists ``l2s_slice:electrical`` and
  ``l2s_slice_eco:electrical`` as open with this figure, after twenty
  layout attempts: eight up to slice-route-5 and twelve here (E, F, H, G,
  G-a to G-d, V-a to V-d), of which G and V-b gained.
* The bad-input case of the own check ``wire-slew`` moves from 250 to
  200 ps: V-b's worst pin on the flow's extraction is 246.7 ps, under the
  old case's limit.
* Holding the south crossings' spine-side buffers over their tracks as
  well, since ``cross_wire6712``'s launch buffer stands 34 um off its run,
  was tried as V-d: its global route lost 20.2 ps on one endpoint after
  repair, and its finishing stage stopped on six crossing wires that
  touched other nets' metal after the ECO stage's rounds, so it was not
  judged. Not done: mending V-d's shorts, spreading the south crossings'
  tracks with their horizontal runs in the spine rather than the strip, and a floorplan
  with repeaters inside the bank partition.

The trial scripts other than V-b were not committed: E and F are V-b's
track assignment with a second track reserved and a spacing rule assigned
to each crossing of the named sides; H is one setting of the pin stage;
G-a and G-b add a layer range to the crossings' routing; G-c and G-d are
slice-route-5's trial C step with the routing priority in place.
