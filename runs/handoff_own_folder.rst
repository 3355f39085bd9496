Hand-off in its own folders
===========================

The top's abstract in ``make handoff`` ran ``flow/common/abstract.tcl``
in the threshold ECO's variant, and the script writes the constraints it
derives (``6_final_abstract.sdc``) into the results folder of the
database that it reads. That file was left among the ``eco_vt`` results,
whose stamp lists every file of the folder, so the next make reran the
threshold ECO and everything after it. Its logs went to the same
variant's log folder, which the ECO empties when it reruns. A copy of the
release 1.1 build showed it:

::

  make -n diopside_str-eco
  stage diopside_str eco: current, key 18e259971e8b
  stage diopside_str eco_vt: would run (6_final_abstract.sdc not in its stamp): make --no-print-directory eco-vt-session

The partition's abstract stage writes
``results/asap7/str_lane/base/$(ABSTRACT_STAGE)_abstract.sdc``, which is
in that stage's ``--makes`` list, and ``scripts/stage.py`` leaves
``*_abstract.sdc`` out of the routed stages' results, so the partition
needs no change.

Fix
---

The top's LEF rule in ``mk/handoff.mk`` links the signed ``6_final.odb``,
``6_final.sdc`` and ``6_final.spef`` into
``build/handoff_logs/diopside_str_abstract/`` and runs the abstract with
``RESULTS_DIR`` set to that folder and ``LOG_DIR`` to
``build/handoff_logs/``. The views go to ``build/handoff/diopside_str/``
as before. The abstract script is unchanged, so the partition's abstract
stage keeps its key.

What was run
------------

On a scratch copy of the release 1.1 build (``str_lane``,
``diopside_str`` and sign-off's parasitics of both levels, all other
sign-off folders left out), in a checkout with this change, at 2 threads:

1. ``6_final_abstract.sdc`` of the release's hand-off was removed from
   the ``eco_vt`` results. ``make -n diopside_str-eco`` then gave every
   stage of both levels current, ``eco_vt`` with key 3431f99f7427.
2. ``make handoff NUM_CORES=2`` ran every hand-off rule in 2 min 41 s and
   ended with ``check_handoff_sdc: passed, 4 files``.
3. No file outside ``build/handoff/`` and ``build/handoff_logs/`` was
   newer than a mark set before the run.
4. ``make -n diopside_str-eco`` and ``make -n diopside_str-final`` gave
   every stage current again, with the same keys, and the ``eco_vt``
   results hold no ``6_final_abstract.sdc``.
5. All 22 views and ``SHA256SUMS`` compare byte for byte with the
   release's ``build/handoff/``, and the abstract's constraints with the
   file that the release left among the ``eco_vt`` results.

The LEF rule's check on the abstract's log, now read from
``build/handoff_logs/``, was seen to fail once on a bad input: with
``FLOW_GEOMETRY_TCL=/nonexistent/geometry.tcl`` and another
``HANDOFF``, the slow session stopped on the missing file, the check
removed the LEF and make exited with 2.

Not checked
-----------

The whole ``make signoff`` was not run with this change. The README of
the hand-off written in the scratch checkout names that checkout's commit
with local changes, so it was not compared.
