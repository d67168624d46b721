Outline aspect goal
===================

The top's locked limits carry a goal on the outline's aspect::

   [[goal]]
   figure = "outline_aspect"
   value = "width_um / height_um"
   min = 1.35
   max = 1.45

The sign-off's placement check measures the outline as ``die_width_um``
and ``die_height_um`` (with ``die_area_um2``, ``core_width_um`` and
``core_height_um``); it measures no figure named ``width_um`` or
``height_um``. The goal therefore errors in every run, and the item is
on the pending list as ``rtr_top:goals:outline_aspect``. The frozen
outline is 3,708.00 x 2,638.02 um, an aspect of 1.406, inside 1.35 to
1.45.

Three attempts
--------------

All three ran ``signoff run --only placement,goals`` (signoff 1.6d) on
release 1.4's top (a clean clone at 5e030a2 and its build), with a
configuration written for the attempt and not committed.

1. The goal as locked, in every release run since 1.0 and again here::

      error outline_aspect: this run measured no figure width_um; it has cell_area_um2, core_area_um2, core_height_um, core_width_um, die_area_um2, die_height_um, die_width_um, macro_area_um2, placed_cells, utilisation_pct

2. The project's configuration, including ``signoff/rtr_top.toml``,
   added two goals without bounds that define the names the formula
   uses::

      [[goal]]
      figure = "width_um"
      value = "die_width_um"
      [[goal]]
      figure = "height_um"
      value = "die_height_um"

   The run computed them (its figures line ends in ``width_um=3708
   height_um=2638``), but the locked goal gave the same error, with the
   same list of figures: a goal's formula reads the figures that the
   checks measured, not those that other goals compute.

3. The same two goals in a file included ahead of the locked limits
   (``include = [the goals' file, "signoff/rtr_top.toml"]``), in case
   the goals were taken in order: the same error.

``signoff validate`` accepts the locked limits file ("The keys, types and
limits are valid"), since it runs nothing and does not check the names in
a formula.

Cause and status
----------------

The locked formula names figures that the sign-off does not measure; a
project cannot define them, and the locked file cannot be changed here.
The item stays pending with the aspect measured from the sign-off's own
figures, ``die_width_um / die_height_um`` = 3,708.00 / 2,638.02 = 1.406.
A goal that reads ``die_width_um / die_height_um`` would give 1.406 on
release 1.4's outline, by the figures of attempt 1's run.

The corrected limit
-------------------

The locked limits of the top now define ``outline_aspect`` as
``die_width_um / die_height_um`` with the same bounds. In release 1.7
(``make signoff`` at b401c45, outline 3,708.00 x 2,630.46 um) the goals
read::

   outline_aspect/min pass 1.4096 (at least 1.35)
   outline_aspect/max pass 1.4096 (at most 1.45)
   pending/outline_aspect fail nothing fails under the pending row rtr_top:goals:outline_aspect: remove the row

and the row was removed from ``signoff/pending``.
