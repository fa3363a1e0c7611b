Floorplan check on a moved SRAM
===============================

The floorplan check (``make check-floorplan``) must fail on a layout that
breaks the floorplan. We gave it the placed DEF of the first layout with one
SRAM moved: L1 (``u_list_fetch.u_list1.u_sram``) was shifted 50.4 um north
in the DEF's COMPONENTS section, from (489.12, 11.34) to (489.12, 61.74),
with everything else left as placed::

    sed 's/( 489120 11340 ) FS/( 489120 61740 ) FS/' 3_place.def > moved_macro.def
    make check-floorplan CHECK_DEF=moved_macro.def

The check failed, and make stopped with an error::

    FAIL  u_list_fetch.u_list1.u_sram flush with the core's south edge
    FAIL  no cell in the keep-out of u_list_fetch.u_list1.u_sram (459)
    floorplan check: 2 failures
    make: *** [flow/layout.mk:104: check-floorplan] Error 1

Of the placed cells, 459 now lie inside the moved SRAM's halo. On the DEF as
placed, the same check passes all of its items: 52.0 % starting
utilization, aspect 1.500, six SRAMs in their orientations and places, the
43 um channel, every pin on its edge, eight clock-pure chains (chains 1 to
7 of 972 or 973 flops), supply pins on TopMetal1 and nothing on TopMetal2.

The run was made at commit b0575e3 on a throw-away copy of the DEF, which
is not kept.
