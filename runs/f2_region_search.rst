==================================================
Run f2: the supported region and the model's hold
==================================================

1 Region search
===============

Section 10.1 of the design specification had shown that the noiseless
receiver sees no symbol error up to abs(C1) = 112 and a symbol error rate
of 6.4% at abs(C1) = 128, on a grid in steps of 16. Release 1.1 needs the
edge itself. ``model/region.py`` of the release 1.1 sources (``make
region_search``) scans each edge in steps of 8 on seed 7 and then bisects
it to 1 LSB of C on seeds 7, 8 and 9, each run 1,024 blocks measured from
block 64 (30,720 symbols). The run took 14.8 min on four worker processes:
9,309 runs and 286 million symbols.

The error-free set is close to a diamond for C2 up to 48 and breaks up
beyond 56, where errors start partway along C1. The diamond holds 15,751
integer pairs and the largest error-free box (68 by 48) 13,289, which
reaches only 0.27 in c1, so the diamond was taken. Reflection sums of 8,
12 and 16 cost the dense edge 1 LSB (126 to 125), a sum of 20 costs 12 LSB,
and from 32 on even C1 = 0 fails. Four taps at -16 give a symbol error rate
of 0.12. The tables are in section 10.2 of the design specification.

The edge is soft. The first points beyond it show error rates of 3e-6 to
1e-5, and the margin on the boundary is 0.17 LSB, so a longer run could
move the edge in by an LSB or two. The design review (section 5, R3)
asked for 123 and 15; the bounds stay at 125 and 16, the largest of the
form in which no error was seen, and the margin is listed as an open item.

2 Model of the hold
===================

Release 1.1's model (``eco/region/model.patch``) judges the steps of each
error word as section 4.4 states, reads STATUS.edge and the new ID, and
keeps release 1.0.1's rule behind ``Tributary(hold=False)``. ``make
region_model`` runs its tests: 51 pass in 5.2 s, the 27 of release 1.0.1
and 24 new ones. ``test_dense_tracks_half_pole``, whose channel lies at
C1 = -128 beyond the edge, now checks that C1 stops at -125, and the old
check runs with the hold off. Seven deliberately broken copies of the
model (rule off, judgement after the commit, only stepping taps counted,
growth read as away from zero, saturated C', each coefficient judged
alone, and > for >= in the edge bit) each failed at least one test. The
review's case of a step from -1 to 0 is the 24th test.

``model/region_figure.py`` (``make region_figure``, 2.9 s) draws
``doc/figures/region_clamp.png`` (design specification, section 10.3).

.. code-block:: text

   FIGURE c128_free_final_c1           128
   FIGURE c128_free_ser                5.931e-02
   FIGURE c128_hold_final_c1           125
   FIGURE c128_hold_ser                2.292e-04
   FIGURE c115_free_ser                0.000e+00
   FIGURE c115_hold_ser                0.000e+00
   FIGURE c115_hold_changes_nothing    yes

The figure drawn again at commit 1afba9b, after the review's change of
the rule for a step from -1 to 0, is byte for byte the committed one.

3 Not run
=========

The region search does not run in CI (15 minutes); its figures rest on
this run. The model's tests run in CI on the patched copy.
