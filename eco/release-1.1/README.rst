Release 1.1 ECO
===============

Release 1.1 added the statistics clear as an ECO on the routed top of
release 1.0. The ECO's patch, make rules, stage script, sign-off
configuration and helper scripts are kept here as they were when they last
ran. Release 2.0 and later carry the statistics clear in the sources and are
laid out anew, so nothing here is read by the build, the sign-off or CI.

They run at commit f251cbb, from the paths in the table (``git checkout
f251cbb``, then ``make eco-final eco-gds`` and the sign-off of
``signoff/tatting_fce_eco.toml``). Release 1.1's own commit, 48e80b3, holds
the patch and the stage without the picture and comparison scripts. The
runs are recorded in ``runs/e01-e03-eco-clear-path.rst`` and
``runs/e04-e06-eco-slews.rst``.

.. list-table::
   :header-rows: 1

   * - File here
     - Path at f251cbb
     - Content
   * - ``release-1.1.patch``
     - ``eco/release-1.1.patch``
     - RTL, testbench, model and interface changes of 1.1 against 1.0
   * - ``eco.mk``
     - ``mk/eco.mk``
     - patched copy, ECO stage, final, GDS and hand-off rules
   * - ``eco.tcl``
     - ``flow/tatting_fce/eco.tcl``
     - ECO stage on a copy of the routed 1.0 top
   * - ``tatting_fce_eco.toml``, ``tatting_fce.common.toml``
     - ``signoff/``
     - sign-off configuration of the ECO'd top
   * - ``tatting_fce_eco.json``
     - ``designs/``
     - design description of the ECO'd top
   * - ``eco_picture.py``, ``compare_units.py``
     - ``scripts/``
     - picture of the added cells, logic comparison of the two releases
   * - ``eco_synth.mk``
     - ``tools/eco.mk``
     - synthesis of the patched top
