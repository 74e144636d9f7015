Centred gradients
=================

On a scene with fine texture the offset loop of release 1.4 swung across the
drift and lost lock. The scene is four waves (48 px at 20, 80 and 140
degrees, 400 counts each, and 12 px at 45 degrees, 300 counts) drifting
0.25 px a frame along x at R = 128, with reset values except ALPHA. At
ALPHA 6 the chip and the model held o = (8, 0) to frame 8, then the solve
across the drift ran -3, 6, -6, 5, ... 59, -57, 40 (1/32 px), o reached
(109, 56) at frame 43, and from frame 44 every region held events, every
solve was rejected and the events rose from 951 to 6,945 a frame.

Cause
-----

Ix and Iy were differences across the 2x2 interpolation cell, so each sat
half a pixel from the tap along its own axis. The rule that moved the cell
on odd rows and columns at a whole-pixel tap cancelled that offset only
while the offset on that axis was a multiple of 32. Across an x drift it
held until the first solve with e_y not 0, and from then on every row's Iy
sat half a pixel to one side. The blur that the resampling adds every frame
puts a curvature term into It, and through the offset gradient it reads as
a shift across the drift, opposite in sign to o_y. Each correction
overshot the last. The term grows with the square of the spatial frequency,
which is why the 12 px wave drives the swing and the study's scenes of 24 px
and more did not.

Fix
---

Ix and Iy are now central differences of the shifted background, centred on
the tap at every offset (``doc/spec.rst``, "Taps, interpolation and
gradients"). Iy needs rows y0 - 1 to y0 + 2, so the banks now hold the rows
r mod 4 and the four rows come from the four macros of the read copy in one
cycle. Ix is half the difference of the b of the pixels before and after in
the line, so the motion estimator holds each pixel until the next one
arrives. The odd-row cell rule is gone.

Two structures were synthesised (``make size_check`` at four threads on
scratch copies, against 32,945 logic cells at release 1.4):

.. list-table::
   :header-rows: 1

   * - Structure
     - Logic cells
     - ``bg_store`` (um2)
     - ``shifter`` (um2)
     - ``motion_est`` (um2)
   * - release 1.4 (7f39657)
     - 32,945
     - 33,804
     - 45,871
     - 238,891
   * - two lanes per bank, a left-column register per bank, four rows
       stepped along x beside the macros
     - 37,807
     - 92,050
     - 31,797
     - 244,289
   * - one column per pixel, the column before kept in the shifter
       (commit d36603f)
     - 35,242
     - 36,182
     - 54,551
     - 244,583

The first needs four more steps along x and twice the lane registers, about
58,000 um2 more in ``bg_store``, against 17,758 um2 left below the
standard-cell area target of 850,070 um2, so it was dropped. In the second
each pixel reads only column x0 + 1 of its four rows, and the shifter keeps
what it made of that column (the step along y for b, the central difference
for Iy) for the next pixel, whose column x0 it is. Bilinear interpolation is
separable, so b and Iy come out bit for bit as the specification defines
them. A fetch cycle at each line start reads the first pixel's column x0,
and a column-clamped pixel keeps the column before.

The review of the change (``doc/design_review.rst``, rows D2 to D4) found
that the participation rule had also been applied to the saturated and
event flags. Every unclamped pixel sets them again, on a path of their own
in ``motion_est``.

Model trials
------------

In the model, with the scene above, every centred form tried left the same
excursion along the drift at ALPHA 6: the central difference over one pixel
(the specification's), the same without rounding b, the difference over
half a pixel, over two pixels, and with a [1, 2, 1] weighting across the
axis. Each gave o = (10, 0) at frame 38, 39 or 41 and returned to (8, 0)
two frames later, with no event. Iy taken at the nearest column instead of
between the two columns left (8, 0) from frame 7 at both alphas and was not
kept. These trials used scratch scripts that are not in the repository.

The remaining excursion is not the swing across the drift. A 12 px wave
stepped by linear interpolation every frame is damped and a little delayed
in the stored background, more so the larger alpha is, and the solve
weights that delayed part by its gradient energy, which gives about 1/32 px
along the drift at frame 38. Centring the gradient does not mend this.

The same trials with the 12 px wave turned along the drift (0 degrees, 100
frames, the numpy twin with scratch scripts) show where it leads at ALPHA 6.
The loop swings along the drift and the events rise into the thousands a
frame, from frame 11 with the centred gradients and from frame 53 with
release 1.4's. At ALPHA 4 both stay within 3/32 px with no event after frame
4, and with the wave across the drift (90 degrees) both hold (8, 0). At 45
degrees, the issue's scene, release 1.4 loses lock at both alphas and the
centred gradients hold, but for the two frames above.

The swing along the drift comes from the damping. The gradients are taken
from the damped background while It holds the sharp sample, so the solve
overstates a shift in fine texture by about the inverse of its damping and
the loop gain along the drift passes 2. In the twin, Ix taken from the sum
of the sample and b held the 12 px wave along x at ALPHA 6 within 2/32 px
and without events. It was not adopted: Iy would need the samples of the
lines above and below, which the chip does not keep, so it would mend x
only, and it is a change to the estimator beyond the gradients' centring.

Tests
-----

The testbench and its cases in ``tests/cases`` are locked and hold the
expected offsets of release 1.4's datapath, so on the mended RTL the
``workload``, ``drift``, ``regions`` and ``border`` runs stop at frame 1 or
3 on the offset registers, and sign-off's coverage, mutants and bench goals
cannot run on them. ``scripts/mended_bench.sh`` applies
``tests/mended.patch`` to the testbench (the texture run and its target
check) in a copy of the project and runs it on cases that
``model/gen_cases.py`` writes from the mended model.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.4 RTL (4e1ab0d)
     - Mended RTL (d36603f)
   * - texture run, ALPHA 4
     - off (8, 0) from frame 11 (37 of 45 frames)
     - on (8, 0) from frame 2 to 47, no event
   * - texture run, ALPHA 6
     - off (8, 0) from frame 9 (39 of 45 frames)
     - off at frames 38 and 39 only, o = (10, 0) and (7, 0), no event
   * - twelve runs on the mended model's cases
     - ``workload``, ``drift``, ``regions``, ``border`` and more fail
     - all pass; coverage passes; mutants 86.7% of all (26 of 30), control
       survivors 106 and 108 only

On the mended RTL the texture run prints::

   texture_a4: 0 of 45 frames from frame 3 off target 8,0
   BENCH FAIL at 59701663.10 ns: texture_a6 frame 38: off target: OFFSET 10,0 DRIFT 9,0, target 8,0 from frame 3
   BENCH FAIL at 60387223.10 ns: texture_a6 frame 39: off target: OFFSET 7,0 DRIFT 8,0, target 8,0 from frame 3
   texture_a6: 2 of 45 frames from frame 3 off target 8,0

The texture run takes about 55 s of simulation on its own, and the whole
patched bench about 83 s, against the 40 s that sign-off asks for. It is
kept out of the twelve runs that coverage and mutants repeat.

The first draw of mutants on the mended cases left two new survivors, and
each now has a case in the ``regions`` run that catches it
(``runs/mutants.rst``). ``edgeflag_lsb`` catches 12 (bit 0 of the product
that forms the shifter's column difference inverted, which moves Iy by one
count in about one pixel in 64). ``backlog`` catches 96 of the control draw
(the held pixel's usable flag loaded when no pixel arrives), with a frame
gap below the bus minimum that makes pixels arrive back to back across a
clamp boundary.

``model/findings.py`` widens ``drift_study`` to eight scenes of twelve waves
of 12 to 60 px (175 to 525 counts, +-4 counts of noise) at R = 32 and 128.
Its figures are in the README's targets table and ``signoff/pending``. At
alpha 6 and 7 fine texture is damped so far in the stored background (a
12 px wave keeps about 24% at alpha 7) that 27 of its 384 runs raise events
from frame 4 on, and 10 of them end with every solve rejected. No run at
alpha 5 or below raises an event after frame 4.
