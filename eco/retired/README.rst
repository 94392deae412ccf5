Retired revision B change
=========================

These are revision B's top-level change scripts as they ran on the layouts
of commit 67a5b4b, where STATUS.STARVED took every starve after the job's
first block from the dispatcher's ``starving`` register and the packer's
rate step. The partitions have since gained ``sts_starve_tile`` and the flag
takes it, so the current layout needs the scripts in ``flow/`` and ``eco/``
instead.

They run only on a checkout of commit 67a5b4b, where they stand at
``flow/wse_top_revb.tcl``, ``eco/wse_top_revb.patch`` and
``eco/revb_netlist.py``, and neither the build nor continuous integration
reads this folder.
