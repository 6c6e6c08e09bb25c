Partition views after a broken session (run views_b)
====================================================

Each partition view session (``make part-views`` and ``part-views-final``) now removes the
corner's Liberty view, its insertion file and the LEF before it starts, and
``scripts/check_views.sh`` fails afterwards unless each file exists, is not empty and is newer than
the database it was written from. The top can then not be built or signed off against the views
of an earlier layout.

Run views_b breaks one session on purpose. It copies the routed partition of the release layout
into a folder of its own and runs the final views with a constraints file that does not exist:

.. code-block:: text

   make FLOW_WORK=$PWD/build/lead/vdemo FLOW_CORES=2 part-views-final FLOW_SDC_FILE=/nonexistent.sdc

The fast session stops in ``flow/scripts/write_views.tcl`` where it sources the constraints:

.. code-block:: text

   Error: write_views.tcl, 16 couldn't read file "/nonexistent.sdc": no such file or directory
   make: *** [tools/flow.mk:81: part-views-final] Error 2

On this machine the flow's session target passed the error on (exit 2), so make stopped before the
check. The fast view, its insertion file and the LEF had been removed before the session, so none
of the previous files is left for the top to read; the slow and typical views stay as the earlier
run wrote them, because their sessions did not start. The check, run by hand on that folder, fails:

.. code-block:: text

   $ scripts/check_views.sh build/lead/vdemo/results/asap7/ce_part/base 6_final fast
   VIEWS FAIL: fast: build/lead/vdemo/results/asap7/ce_part/base/ce_part_fast.lib is missing or empty
   (exit 1)

The case of a view older than its database, which a session that ends without writing would
leave if the files were not removed first, is the case ``stale_views`` of the project checks'
self-test (``tests/checks/run.sh``), which expects ``VIEWS FAIL: fast: ... is older than``.
