Stroke generator specification
==============================

The stroke generator (``stroke_gen``) draws a display list of vectors, arcs
and font characters as deflection steps for a head-up display, one step per
clk_core cycle at 115 MHz. It is one flat hard macro on IHP SG13G2 with six
RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs: four hold two list banks, two hold the
font. Ports, registers and the host handshake are in the stroke
generator interface. This document gives the function, the
number formats, the pipeline and the timing of the step stream, which the
reference model in model/ follows bit for bit.

Overview
--------

The host fills one list bank, the staging coefficient set and the staging
gain table through the register port, then commits. The next frame start
(rising edge of frame_sync) swaps the banks, copies the staging set into the
live set and starts drawing the new active list. The block finishes the list
early in the frame and then waits, with its clocks gated, for the next frame
start.

The data flow is:

- list_fetch reads one 64-bit entry per cycle from the active bank.
- transform turns entries into segments (pre-warp straight lines with an
  intensity): vectors and moves directly, arcs cut into chords, characters
  from font strokes under the font matrix.
- chord_setup divides each segment into chords of at most 256 steps,
  evaluates the warp exactly at four points of each chord, and forms the
  forward differences.
- intensity scales the chord intensity by the speed gain table and forms the
  dwell intensity.
- step_engine adds the forward differences once a cycle.
- dac_output rounds, saturates and registers X, Y, intensity and valid.

A cycle is a clk_core cycle unless another clock is named.

Parameters
----------

``SETUP_MULTIPLIERS`` (SM) sets the number of multipliers in chord_setup,
1 to 4. It sets the setup interval ``I``, the least number of cycles that
every chord occupies in the step stream:

====  =====
SM    I
====  =====
1     80
2     40
3     27
4     20
====  =====

The block is built with SM = 1. Each 53 x 41 multiplier takes about
0.1 mm2, and at SM = 1 the block comes nearest the cell estimate of the
requirements (runs/ has the synthesis table). Chords of fewer than 80
steps then dwell to 80 cycles, which the intensity unit compensates.

Number formats
--------------

All values are two's complement unless marked unsigned.

=====================  ======  =========  ===========================================
Quantity               Bits    Fraction   Notes
=====================  ======  =========  ===========================================
Pre-warp coordinate    16      0          screen units, one output LSB
Warp coefficient       24      7          screen units, range +-65536
Segment increment h    33      24         screen units per step
Evaluation point       41      24         screen units; read as u = x / 2^15
Warp value f           53      32         screen units
Difference registers   48      24         position P and differences D1, D2, D3
Output X, Y            16      0          rounded half up, saturated
Intensity              12      0          unsigned
=====================  ======  =========  ===========================================

The requirements name 40-bit positions with 24 fractional bits. We carry
eight guard integer bits above them (48 bits), so that a chord that starts
off screen is drawn exactly where it is on screen. Nothing is clamped before
dac_output. The bounds below show that the 48-bit registers never overflow.

The warp
--------

Each axis has ten coefficients a_ij (i + j <= 3), held in flops::

    W(x, y) = sum a_ij * u^i * v^j,   u = x / 2^15,  v = y / 2^15

The register order of the ten coefficients of one axis is a00, a10, a01,
a20, a11, a02, a30, a21, a12, a03 (register offsets 0 to 9). The identity
warp is a10 = 2^22 (X) and a01 = 2^22 (Y), all others zero. The error bound
of the error analysis holds for warps whose slope is at most 2 in each axis
over the field, ``sum_ij i * |a_ij| <= 2^16`` and ``sum_ij j * |a_ij| <= 2^16``.
Any coefficient code is legal; outside that range the drawing stays exact to
the model but the bound against real arithmetic is not promised.

List format
-----------

A bank holds 512 entries of 64 bits. The low word (bits 31:0) lies in the
bank's low SRAM (L0 in bank A, L2 in bank B), the high word in the high SRAM
(L1, L3). Bits 63:60 hold the opcode.

======  ========  ===========================================================
Code    Entry     Fields
======  ========  ===========================================================
0       END       ends the list
1       MOVE      x = bits 31:16, y = bits 15:0; blanked segment to (x, y)
2       DRAW      x = bits 31:16, y = bits 15:0; segment to (x, y) at the
                  current intensity
3       ATTR      intensity = bits 11:0
4       MATRIX    m00 = 47:36, m01 = 35:24, m10 = 23:12, m11 = 11:0, signed,
                  8 fractional bits
5       CHAR      code = bits 6:0; bit 7 must be 0
6       ARC       radius = 47:32 (unsigned), start angle = 25:16 (unsigned,
                  1/1024 turn), sweep = 11:0 (signed, 1/1024 turn)
7-15    illegal   ends the list and sets the list-error bit
======  ========  ===========================================================

Unused bits are ignored. At the start of a list the current point is (0, 0),
the current intensity 0 and the font matrix the identity (m00 = m11 = 256,
m01 = m10 = 0). Coordinates are absolute.

A list ends at END, at an illegal entry (list-error set), at a CHAR with
code bit 7 set (list-error set), at an ARC whose sweep lies outside -1024 to
+1024 (list-error set), or after entry 511 if that entry is not END
(list-error set; entry 511 itself is executed).

Arcs
~~~~

The arc starts at the current point P. Its centre is
C = P - (rc(r, a0), rs(r, a0)), where::

    rc(r, a) = (r * cos_t(a) + 2^14) >> 15      (arithmetic shift)
    rs(r, a) = (r * sin_t(a) + 2^14) >> 15

and cos_t and sin_t come from the table ``sin_t(a) = round(2^15 *
sin(2 pi a / 1024))`` (rtl/sine_table.svh, generated by
model/make_sine_table.py and shared with the model), cos_t(a) =
sin_t(a + 256). The arc is cut into ``J = ceil(|sweep| / 8)`` chords. Chord j
(1 to J) ends at C + (rc(r, aj), rs(r, aj)) with aj = a0 + sign(sweep) *
``min(8 j, |sweep|)``, modulo 1024, each coordinate saturated to 16 bits. The
centre is kept at full width and is not saturated. A sweep
of +1024 or -1024 is a full circle (128 chords); a sweep of 0 gives no
segment. The arc is drawn at the current intensity, and its last end point
becomes the current point.

Characters
~~~~~~~~~~

The font memory has 1024 words: F0 holds words 0 to 511 and F1 words 512
to 1023. Word c (0 to 127) is the directory entry of character c: the first
stroke word address in bits 9:0 and the stroke count K (0 to 63) in bits
15:10. A stroke word holds gx in bits 7:0 and gy in bits 15:8 (signed glyph
units) and the pen bit in bit 16 (1 draws, 0 moves). Stroke addresses wrap
at 1024.

With G the current point at the CHAR entry, stroke k goes from the current
point to::

    px = sat16(G.x + ((m00 * gx + m01 * gy + 2^7) >> 8))
    py = sat16(G.y + ((m10 * gx + m11 * gy + 2^7) >> 8))

at the current intensity if the pen bit is set, blanked otherwise. The end
of the last stroke becomes the current point.

Segments and null entries
~~~~~~~~~~~~~~~~~~~~~~~~~

A segment is a straight pre-warp line from (x0, y0) to (x1, y1) with an
intensity (0 for moves and pen-up strokes). A segment with x1 = x0 and
y1 = y0 is dropped. Each of the following costs blank cycles in the step
stream, charged before the next chord:

- one cycle for each ATTR, MATRIX, dropped segment (MOVE, DRAW, stroke or
  arc chord), and ARC with zero sweep;
- eight cycles for every CHAR entry, charged before its first stroke.

Blank cycles before the first chord of a list, and after its last, are not
drawn (valid is low then). The blank count is carried with the next segment,
only its first chord charges it, and it saturates at 65535. After a count
of 65535 the chord comes when chord setup offers it, which in release 4.0
can be later; the position is held blanked until then, and this is not an
underrun. An entry that ends the list charges nothing.

Chord setup
-----------

For a segment with dx = x1 - x0 and dy = y1 - y0 (17-bit) and the live step
shift S (0 to 7)::

    N  = (max(|dx|, |dy|) + 2^S - 1) >> S          steps, 1 to 65535
    hx = trunc((dx * 2^24) / N)                    toward zero
    hy = trunc((dy * 2^24) / N)

The segment gives M = ceil(N / 256) chords. Chord m (0 to M-1) has
n = min(256, N - 256 m) steps and its origin at::

    X0 = x0 * 2^24 + 256 m * hx,   Y0 = y0 * 2^24 + 256 m * hy

Its four evaluation points are Xk = X0 + k hx, Yk = Y0 + k hy (k = 0 to 3),
read as u = Xk / 2^39 and v = Yk / 2^39.

Evaluation
~~~~~~~~~~

Every value f_k = W(uk, vk) is evaluated for each axis with nine
multiply-adds, ``madd(c, a, b) = c + floor(a * b / 2^39)``, where a is a
warp value (32 fractional bits) or a coefficient widened to 32 fractional
bits (shifted left by 25), b is an evaluation point (41 bits) and c a
warp value or a widened coefficient. In this order::

    1  A2   = madd(a20, a21, v)
    2  B1   = madd(a11, a12, v)
    3  B0   = madd(a02, a03, v)
    4  T2   = madd(A2,  a30, u)
    5  A1   = madd(a10, B1,  v)
    6  C0   = madd(a01, B0,  v)
    7  T1   = madd(A1,  T2,  u)
    8  A0   = madd(a00, C0,  v)
    9  f    = madd(A0,  T1,  u)

All intermediate values are 53-bit with 32 fractional bits; no result can
exceed that range (see the bounds). The schedule runs 8 independent
evaluations (4 points, 2 axes): multiplier s takes the evaluations
e = 0..7 with e mod SM = s, evaluation e being point e mod 4 of axis
e / 4 (X first), and issues step 1 of each of them, then step 2, and so on.

Differences
~~~~~~~~~~~

With ``r(v) = (v + 2^7) >> 8`` (half up, 32 to 24 fractional bits)::

    P0 = r(f0)
    D1 = r(f1 - f0)
    D2 = r(f2 - 2 f1 + f0)
    D3 = r(f3 - 3 f2 + 3 f1 - f0)

for each axis. These and the chord intensities go to the result registers,
then to the shadow set.

Intensity
---------

For a chord with rounded first differences D1x and D1y (24 fractional bits),
segment intensity i (12 bits) and the live gain table g[0..15] (12 bits,
gain = g / 1024), live step shift S, live dwell term d (8 bits) and live
intensity limit m (12 bits)::

    L   = max(|D1x|, |D1y|) + (min(|D1x|, |D1y|) >> 1)
    idx = min(15, L >> (S + 21))
    ci  = min(m, 4095, (i * g[idx]) >> 10)     chord intensity
    di  = (ci * d) >> 8                        dwell intensity

idx measures the warped step length in eighths of the nominal step 2^S.

The limit m is the change of release 1.1 (INTENSITY_LIMIT in the interface
specification; release 1.0 has no limit, which is m = 4095). It caps the
chord intensity before the dwell term is taken, so the dwell intensity
keeps its ratio d / 256 to the drawn chord intensity and, with d at most
255, is at most m as well. Every intensity of the step stream (ci, di or 0)
is therefore at most m, and at m = 4095 the stream equals that of release
1.0. The live m changes only with the rest of the live set, at a frame
start that takes a commit, which never falls inside a list.

Step engine and the step stream
-------------------------------

The step engine holds P, D1, D2 and D3 for X and Y (eight 48-bit registers)
and a shadow set of the same eight values with ci, di, n and the blank count
of the next chord. In a step cycle::

    P  <- P + D1,  D1 <- D1 + D2,  D2 <- D2 + D3

and the new P is the output. The first step of a chord takes its operands
from the shadow set (P0 + D1, D1 + D2, D2 + D3, D3), so chord step k
outputs P0 + k D1 + ... exactly as the forward differences give it; step n
is the chord's own end point.

The stream of a list is, for each chord in order:

1. its blank count b in blank cycles (position held, intensity 0); for the
   first chord of a list b is not drawn;
2. n step cycles at intensity ci;
3. max(0, I - n) dwell cycles at intensity di (position held).

So a chord takes b + max(n, I) cycles. dac_valid is high from the first
step of a list to the last cycle of its last chord, and low otherwise.
While valid is low, dac_x, dac_y and dac_intensity are zero. The model
predicts this stream exactly; the time from frame start to the first step is
not part of it.

If a chord is not ready when its turn comes after a blank count below 65535
(an underrun, which the design is built never to have), the engine holds
the position blanked until it is, and sets the sticky underrun bit. The testbench checks that it stays clear.

Output
------

dac_output rounds each position half up to 16 bits and saturates::

    X = sat16((P + 2^23) >> 24)

and registers X, Y, intensity and valid in one flop stage, so that the
values of one step leave in the same cycle.

Host blanking
-------------

From release 1.3 the host can darken the beam at once, without a commit
and a frame start. BLANK is one bit in the clk_core domain, written through
CONTROL bit 1 (the interface specification has the register). While BLANK
is set, every step leaves dac_output with intensity 0. dac_x, dac_y and
dac_valid are those that the step would have without BLANK, so the list is
drawn on, at the same positions and times, only dark.

The latencies count clk_core edges from the edge at which CONTROL takes
the write (the write edge, the 4th clk_core edge of the interface's
handshake table):

- BLANK takes the written value at the write edge.
- dac_output registers each step with the value of BLANK from before its
  edge. The step registered at the first edge after the write edge is the
  first blanked one after a write of 1, and the first lit one after a write
  of 0 (one cycle of latency both ways). Every step registered up to and
  including the write edge keeps the intensity that it had.

BLANK acts on the output register alone. It never starts, stops, delays or
aborts a list, and a frame start, a list start, a list end or the take of
a commit never changes it. A CONTROL write that commits loads BLANK from
its bit 1 like any other. A write in the cycle of a frame start, a list start or a
list end therefore has its effect one edge later as above, and the frame
start, list start or list end happens as without it. Since the first step
of a list follows its list start by more than 90 cycles (at SM = 1, as
built, and 40 at SM = 4), a list started in
the cycle of a write of 1 is dark from its first step, and the last step
of a list is dark only if it is registered after the write edge.

BLANK resets to 0 with a clk_core reset and with nothing else. A reset
therefore lights the beam again, but after a clk_core reset the live gain
table is zero and no list is valid, so nothing lit is drawn before the
host commits again.

With BLANK at 0 the step stream is that of release 1.1, bit for bit. The
model takes the write edges of CONTROL with their bit 1 and applies BLANK
to each step as above.

Frames and commits
------------------

A frame start is a rising edge of frame_sync, sampled in clk_core; F is
the first clk_core edge that samples frame_sync high, and F + k the k-th
edge after it. At a frame start:

1. If a list is being drawn, it is aborted (overrun bit set). dac_valid is
   low in every output registered at edge F + 8 or later. Nothing else
   happens at this frame start.
2. Otherwise, if a commit is pending, the banks swap, the staging set is
   copied into the live set, commit-pending clears and list-valid is set.
3. Then, if list-valid is set, the active list is drawn.

A commit whose write edge is F + 1 or later is taken at the next frame
start. A frame start two cycles after a frame start that was not itself
during a list counts as one during a list, whether or not a list would
start: it sets overrun, starts no list, and a take already made stays.
list_error is set when the transform reaches the ending entry, which can be
before the list has finished drawing.

Latency
-------

The take acts at edge F + 2, where the banks swap, the live set loads and
commit_pending clears, and the list starts at F + 3. A segment taken by
chord_setup offers its first chord 18 + 9 ceil(8 / SM) cycles later (90 cycles at SM = 1, 54 at 2, 45 at 3, 36
at 4), and dac_valid rises four cycles after that. In release 3.0 the
division takes 16 cycles, the increments one more and the intensity unit
five, so the first chord comes 28 + 9 ceil(8 / SM) cycles after the take
(100 cycles at SM = 1, 64 at 2, 55 at 3, 46 at 4). These times lie before
the first step and are not part of the modelled stream.
The staging and live sets hold the 20 coefficients, the gain table, the step
shift, the dwell term and, from release 1.1, the intensity limit. Register behaviour is in the interface
specification.

Error analysis
--------------

The reference is the warp evaluated in real arithmetic at the points
x0 + k (x1 - x0) / N of the segment. Over one chord of n <= 256 steps, with
warp slope at most 2:

- Increment truncation: abs(hx - dx/N) < 2^-24, so a point drifts at most
  N * 2^-24 <= 2^-8 screen units from the ideal line, 2^-7 LSB after the
  warp.
- Evaluation: each of the nine truncations is below 2^-32 and is not
  amplified by abs(u) < 1.02, so each f_k is within 2^-28.8 of W. D3 combines
  four values with weights 1, 3, 3, 1, so its error is below 2^-25.8.
- Rounding the four values to 24 fractional bits adds at most 2^-25 each.
- The engine accumulates D3 errors with weight n^3/6, D2 errors with n^2/2
  and D1 errors with n. At n = 256: (2^-25 + 2^-25.8) * 2.80e6
  + 2^-25 * 32768 + 2^-25 * 256 + 2^-25 = 0.140 LSB.

So the accumulated error stays below 0.15 LSB before the output rounding,
under half an output LSB. This is the error bound: for every warp inside the
range given under The warp, the model self-test and the testbench fail when
the model's positions stray from real arithmetic by 0.15 LSB or more.

Bounds: with ``|u|, |v| < 1.02`` and ``|a_ij| <= 2^16``, every Horner value is below
10 * 2^16 * 1.07 < 2^20, inside the 53-bit format. With h below 2^7 screen
units (2^-8 in u) the differences are below 2^13 (D1), 2^6 (D2) and 2^-2
(D3), and every position during a chord is a warp value near the segment,
below 2^20, so the 48-bit registers keep 3 spare bits and never wrap.

Memories
--------

The six SRAMs sit behind the ``sram_512x32`` wrapper. A_DLY is tied to 1,
the BIST inputs are tied off, the byte mask is all ones, and A_MEN is forced
low while scan_en is high. The wrapper registers every request beside the SRAM, and captures read data
in a register at the SRAM with no logic before it; bank and word selection
come after that register. A read presented at the wrapper in cycle t is
available from the capture register from cycle t + 3 until the next read.

The transform has priority on the font SRAMs. A host access to the font
waits for a cycle in which the transform does not use that SRAM. List banks
never collide: the fetcher reads only the active bank and the host reaches
only the fill bank.

Clock gating
------------

Each unit has a clock gate near the clk_core root (list_fetch, transform,
chord_setup, the step group of step_engine, intensity and dac_output), open
while the unit has work and until its outputs are back at their idle values.
Register banks that load rarely have their own gates: staging and live
coefficients, gain tables, the shadow set, and the holding registers of the
bridge. From release 2.0 the queues, stages and chord registers of the
units, the SRAM request registers and the setup multiplier's pipeline have
theirs too (microarchitecture notes). Every gate is forced open by scan_en, and, except for the gates of
the holding registers, while its domain is in reset. The holding registers
load only on a transfer, never during their own domain's reset.

Scan
----

Full scan in eight chains: chain 0 holds the clk_cfg flops and chains 1 to
7 the clk_core flops, balanced. scan_en drives every clock gate's test
enable. Shift mode runs both clocks at 25 MHz. The scan ports stand in the
RTL (scan_out tied low) and are stitched after placement.

Changes by release
------------------

=======  ============================================================
Release  Change
=======  ============================================================
1.0      first release
1.1      INTENSITY_LIMIT caps the chord and dwell intensities
1.2      spare cells in the layout; no change of function
1.3      host blanking: CONTROL bit 1 (BLANK) darkens every step at
         once
2.0      a new layout of the base with the function of 1.3; more
         register banks behind their own clock gates; no change at
         the ports or registers
3.0      the 150 MHz grade of 2.0 (clk_core at 6.667 ns): the same
         ports, registers and stream of steps; a segment's first
         chord comes 10 cycles later (Latency)
4.0      list banks of 1024 entries (Release 4.0 below)
5.0      the function of 2.0 in less area; an arc takes one more
         cycle at its start (Release 5.0 below)
=======  ============================================================

Release 1.3 is made in metal alone, on the spare cells of release 1.2, so
the register and bit were chosen for what the 1.2 netlist already decodes.
CONTROL bit 1 needs one nor2 to decode address 0x000 from the two address
terms that the commit decode already forms, one nand2 with the write
strobe, and a mux2, an and2 and a spare flop for the register. The
read-back needs an a21oi and an inverter on bit 1 of the read data. A bit
of STATUS would have saved the nor2 and the nand2, since the netlist has a
STATUS write strobe, but STATUS bits clear when written with 1, so a host
that clears a sticky bit would also blank the beam. Another address in
region 0 costs more, because its decode does not exist. We therefore kept
CONTROL bit 1.

Release 2.0 draws the same outputs from the same inputs, cycle for cycle,
as release 1.3: the 1.3 testbench passes unchanged. Its changes are inside
the units, for power and timing (floorplan notes, Power recovery).

Release 4.0: 1024-entry lists
-----------------------------

Release 4.0 is a derivative of release 2.0 at 115 MHz whose list banks
hold 1024 entries, for frames whose lists do not fit in 512. Function,
number formats, the step stream, ports, clocks, modes, resets, scan and the
font memory are those of 2.0. Only the list depth and what follows from it
change, so a list that ends with END within its first 512 entries is drawn
by 4.0 step for step as 2.0 draws it. The register map of 4.0 is in the
stroke generator interface, Release 4.0.

List depth
~~~~~~~~~~

``LIST_DEPTH`` is the number of entries in a bank, 1024 in release 4.0.
It is a parameter of every module that decodes or counts list entries, and
PARAMS reports it to the host.

A bank is a pair of RM_IHPSG13_1P_1024x32_c2_bm_bist SRAMs, the low word
in L0 (bank A) or L2 (bank B) and the high word in L1 or L3, each behind
the ``sram_1024x32`` wrapper. The wrapper follows the rules of Memories
above: A_DLY tied to 1, BIST inputs tied off, byte mask all ones, A_MEN low
while scan_en is high, requests registered beside the SRAM and read data
captured at the SRAM with no logic before it. A read presented at the
wrapper in cycle t is available from the capture register from cycle t + 3,
as in 2.0. The font keeps its two 512x32 SRAMs and its 1024 words.

End of a list
~~~~~~~~~~~~~

A 4.0 list ends at END, at an illegal entry, at a CHAR with code bit 7
set, at an ARC whose sweep lies outside -1024 to +1024, or after entry 1023
if that entry is not END. The last case sets list-error, and entry 1023
itself is executed. Entry 511 is an ordinary entry in 4.0.

Every 4.0 list must end with END. A host written for 2.0 may fill 512
entries and rely on the end after entry 511. On 4.0 the fetcher then reads
on into entries 512 to 1023, which hold whatever an earlier list or the
power-up state left there, and can draw stale lit vectors (design review,
Release 4.0: long lists, T3). The block cannot tell a stale entry from a new one, so
the rule is the host's. A host reads the depth from PARAMS before it
builds a list.

Frame budget
~~~~~~~~~~~~

An entry that draws a segment gives at least one chord, and at SM = 1 a
chord takes at least 80 cycles, so a list of 1024 such entries takes at
least 81,920 cycles (0.71 ms at 115 MHz) of a 16.7 ms frame. The host
fills a whole bank with 2,048 word writes, which take 0.33 to 0.45 ms at
8 to 11 clk_cfg cycles a write. That is a lower bound. A frame has
1,916,667 cycles, so a list of 1024 entries drawn within one frame may
average about 1,870 cycles an entry, half of what a 512-entry list may
take in 2.0 (design review, Release 4.0: long lists, T10). A list still
drawn at the next frame start is aborted as in every release.

The reference model of 4.0 is that of 2.0 with three changes: the list
holds 1024 entries, the list ends after entry 1023, and PARAMS reads 1 in
bits 19:16.

Release 5.0: area recovery
--------------------------

Release 5.0 is release 2.0 at 115 MHz with less standard-cell area.
Function, number formats, the register map (PARAMS included), ports,
clocks, modes, resets, scan and the six 512x32 SRAMs are those of 2.0, and
every list draws the same steps as on 2.0. Every reset statement of this
specification and of the interface specification holds for 5.0 as written.
The reference model and testbench of 5.0 are those of 2.0.

Arc start
~~~~~~~~~

The transform of 5.0 forms the offsets of one arc angle a cycle. An ARC
entry with a nonzero radius and a legal, nonzero sweep therefore takes one
cycle of its own, in which the offsets of its start angle are formed,
before its first chord. The chords then leave at one a cycle as in 2.0, and
a dropped chord still costs one blank cycle. The start cycle needs no place
in the segment queue and adds no blank cycle.

An arc of radius 0 drops every chord. The transform takes it in one cycle
as ceil(|sweep| / 8) blank cycles, the blank cycles that 2.0 charges for
its chords, so the stream of steps is the same. The longest run of dropped
chords in one entry (radius 0, sweep 1024, after a vector of 20 steps)
therefore reaches chord setup sooner than on 2.0.

A run of arcs of nonzero radius whose chords are all dropped costs one
cycle an arc more than the blank cycles it adds to the stream. Such arcs
have a radius of a few units, or lie wholly beyond the edge of the field.
A list that holds enough of them in a row, after a short vector, can
therefore make the step engine run dry where 2.0 does not, and sets the
underrun bit. After a vector of 20 steps this takes 80 such arcs in a row
at one setup multiplier, 40 at two and 20 at four, the setup interval. That is the one change of function in 5.0 (design review, Release 5.0
plan, W1), and it is listed among the release's open items.

Timing that moves
~~~~~~~~~~~~~~~~~

These times are left free by the sections above. In 5.0 they differ from
2.0 by the arcs' start cycles and by the cycles that radius 0 arcs no
longer take, while the stream of steps does not.

=======================  =================================================
Time                     In 5.0 against 2.0
=======================  =================================================
first step of a list     one cycle later for each arc of nonzero radius
                         ahead of the first drawn chord; for each arc of
                         radius 0 ahead of it, ceil(|sweep| / 8) - 1
                         cycles earlier
list_error, list end     one cycle later for each arc of nonzero radius
                         ahead of the ending entry, less where the
                         transform already waited for queue places;
                         ceil(|sweep| / 8) - 1 cycles earlier for each arc
                         of radius 0, less where it waited
busy and overrun         follow the list end, as above
font access wait         the wait rule of 2.0; the cycles in which the
                         transform reads the font move with the list
=======================  =================================================

The Latency section counts from a segment's take by chord_setup, and its
figures hold unchanged.
