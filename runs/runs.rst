.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of layout runs of Sugarberry-TSN
.. ----------------------------------------------------------------------------

========================
Sugarberry-TSN run table
========================

Every layout run that decided something is listed below, with its record.
Slack is at ss_100C_1v60 with ideal clocks up to the clock tree, in the
functional mode unless the row says otherwise. Area is that of the
synthesized netlist, SRAMs included. Overflow and DRC counts stand only
for runs that reached global or detailed routing.

.. table:: Runs

   ====  ===========  ==========================  ===========  =========  =========  ========  =====  ============  ================================
   Run   Date         RTL and settings            Stage        WNS (ns)   TNS (ns)   Hold      Ovfl.  Area (um2)    Record
   ====  ===========  ==========================  ===========  =========  =========  ========  =====  ============  ================================
   r01   2026-12-23   5da3be8, depth 64           detailed     -2.093     -247       0.615     --     2,598,799     ``r01_first_placement.rst``
                                                  placement
   r02   2026-12-23   ca5daa2, depth 48           detailed     -0.099     -0.16      0.495     --     2,519,270     ``r02_depth48_placement.rst``
                                                  placement
   r03   2026-12-23   ca5daa2, depth 48           clock tree   +0.14      0          0.07      --     2,519,270     ``r03_clock_tree.rst``
                                                  (estimated
                                                  wires)
   ====  ===========  ==========================  ===========  =========  =========  ========  =====  ============  ================================
