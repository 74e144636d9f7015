Background grid
===============

Release 1.5 still failed on textured scenes under the rated drift of 0.25
pixel per frame. With twelve waves of 12 to 58 px at R = 128 and ALPHA 7, and
OFFSET_X = 8 written in every frame so that every frame ran at the exact
offset, the chip and the model raised no event to frame 43, then 2, 4, 6,
18, ... 411 events a frame in frames 44 to 59, and from frame 52 every region
was rejected. The same scene at R = 32 with the loop left to itself swung
across the drift from frame 39 and froze at o = (3, 28). Other scenes at
ALPHA 4 and 6 stepped to o = (10, 0) for a frame without an event.

Cause
-----

Every frame the stored background was resampled with bilinear weights at the
fractional offset and written back as b + (It >>> alpha). The resampling
damps fine texture a little each frame, and at a large alpha the blend puts
back too little to keep up. In a scratch copy of the model's frame twin the
13 px wave of that scene kept 65% of its amplitude at frame 44 and 35% at
frame 199 at ALPHA 7. The sharp crests then became events. The solve read
the loss and its lag as motion, and because Ix and Iy came from the damped
copy while It held the sharp sample, it returned up to 1.55 times the
misalignment, above the 4/3 at which the offset update stops converging.

Fix
---

The write copy now takes the nearest of the four taps, stepped by
It >>> alpha, so the background moves by whole pixels and is never
resampled. The copy then lies off the pixel grid by the tap offset's
remainder, which the core keeps as the grid phase and adds to the next
frame's offset (``doc/spec.rst``, "Grid phase"). Three details decided
whether it worked, each tried in the scratch twin over 200 frames on the
drift study's scenes (coarse and fine texture, R = 32 and 128, drifts of
0.25 px a frame along +x, -x, +y and -y, alpha 4 to 7, 384 runs):

.. list-table::
   :header-rows: 1

   * - Variant
     - Runs off target (of 384)
     - Worst (1/32 px)
     - Runs with events from frame 4
   * - nearest tap, clamped pixel writes its sample, edge tap held
     - 234
     - 3
     - 21
   * - as above, clamped sample moved to the phase along Ix and Iy
     - 2
     - 2
     - 40
   * - clamped pixel writes n + It, clamped tap extrapolated one pixel
       past the edge (the release's rules)
     - 2
     - 2
     - 0

The held edge tap lags the sample by the whole tap offset, up to 0.72 pixel
with the phase, and raised border events every fourth frame on fine texture
drifting along y. n + It moves the clamped sample by the background's own
step between the two grids, as the gradients did, without multipliers. The
model's ``drift_study`` with all six alphas gives the same two misses as the
last row. With Ix taken from the neighbours' b, as in release 1.5, the twin
missed in the same two runs, so the 2x2 cell of release 1.4 came back, with
its banking by row and column parity.

The grid phase rounds the tap offset half up, so every pixel's grid point
is the whole pixel at round-half-up of its position. The outward cell of the
low side holds its second tap below the edge, and at exactly half a pixel
past that edge the first version took the second tap, one pixel from the
grid point. In ``drift_study`` that gave one fine run at R = 32, alpha 7, -y
with 11 frames off target and 21 events. bg_store now makes the choice from
the position itself (16d3567), and the study is back to its two misses with
no events.

A review of the change found that a scene which stops after a drift, or
moves whole pixels, holds the phase at -16 for good. At half a pixel b
cannot see a pattern that alternates from pixel to pixel, and noise piled up
there until every region was rejected at ALPHA 0. A frame whose offset is a
whole number of pixels on an axis with a phase other than 0 now writes from
b and returns the copy to the pixel grid (``standing_phase``). The review
also found that with 30 counts of noise on a weak texture the offset leaves
the target at every alpha (``noisy_drift``), which stays open.

Size
----

The first RTL of the fix widened every shifter weight to -32..64 and moved
the clamped sample with two 19x5 multipliers. The flow's synthesis gave
35,492 logic cells. Moving the extrapolation into bg_store as clipped taps
(edge tap first, so no reordering muxes) and writing the clamped pixel from
n + It brought it to 34,203 (3df27b8), against 32,945 in release 1.4. The
RTL freeze adds the nearest-tap choice below and synthesizes to 34,261.

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - bg_store
     - shifter
     - diff_stage
     - frame_ctrl
   * - release 1.4 (e9db56f)
     - 32,945
     - 3,261
     - 3,521
     - 1,693
     - 1,299
   * - first version (686c435)
     - 35,492
     - 3,352
     - 4,405
     - 3,084
     - 1,468
   * - clipped edge cell (3df27b8)
     - 34,203
     - 4,072
     - 3,633
     - 1,803
     - 1,457
   * - RTL freeze (16d3567)
     - 34,261
     - 4,077
     - 3,585
     - 1,803
     - 1,457

Results
-------

On the frozen RTL (16d3567) the twelve bench runs pass in sign-off's bench
check, and ``scripts/long_runs.sh`` passes the six long runs, which take 34
to 120 s each. Every long case holds o = v = (8, 0) with no event from its
first checked frame:

.. list-table::
   :header-rows: 1

   * - Long case
     - Scene
     - Frames off (8, 0)
     - Frames with events
   * - ``fine_held_a6``, ``fine_held_a7``
     - twelve waves, R = 128, ALPHA 6 and 7, OFFSET_X = 8 written in every
       frame
     - 0 of 63 from frame 1
     - 0 from frame 1
   * - ``fine_r32``
     - the same waves, R = 32, ALPHA 7
     - 0 of 61 from frame 3
     - 0 from frame 3
   * - ``fine_r128``
     - twelve other waves, R = 128, ALPHA 4
     - 0 of 29 from frame 3
     - 0 from frame 3
   * - ``texture_a4``, ``texture_a6``
     - four waves, one of 12 px, R = 128, ALPHA 4 and 6
     - 0 of 45 from frame 3
     - 0 from frame 3

The same script on a copy of the tree with release 1.5's RTL (tag ``v1.5``)
fails all six runs, each at frame 1 on the offsets that the model gives. The
target check itself failed there in ``texture_a6`` (2 frames off),
``fine_r32`` (6) and ``fine_r128`` (2). The ``fine_held`` runs stopped after
30 frames, before release 1.5's events begin at frame 44, so their event
check was not reached on that RTL.
