.. ============================================================================
.. 005-early-signoff.rst - constraints under the early sign-off run
.. ============================================================================

=========================================
005 Constraints under the early sign-off
=========================================

1 Cause
=======

The constraints were first held to sign-off's early run on the placed DEF of
the development top, with a configuration of the flow's own under the build
folder. Sign-off reads the layout with the flow platform's technology LEF,
whose TopMetal1 via rule has another name than the kit's, so the DEF written
with the kit's LEF could not be read.

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

With the platform's views, three kinds of fault remained. The functional
false path to ``scan_out`` matched no path, because the port had no output
delay; the scan ports had no port delays in the functional mode; and no
``[[timing.port]]`` entry of the configuration gave the budgets of
``ref_fine``, the scan-shift budgets, the drivers and the loads.

::

    fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at constraints/troyes_dpll_func.sdc:169
    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], ...
    fail input_delay/func: ref_fine[0], ...: no [[timing.port]] gives input_ns

2 Fix
=====

The layout reads the platform's technology and cell views, as sign-off does.
The false path to ``scan_out`` is gone: every chain ends on a sys_clk
register, and the scan ports have sys_clk budgets in the functional mode
(1 ns in, 3.75 ns out). Lockup latches, which join clock roots on a chain
and reach only scan inputs, get a bound of one ref_clk period and no hold
check in the functional mode.

The following table gives the early run on the placed RTL top with the
project's configuration (``make early``).

==============  ========  ========================================================
check           result    remaining items
==============  ========  ========================================================
lock            pass
constrained     pass      19 of 19 (rst_n and cfg_rst_n timed by set_max_delay alone)
exceptions      pass      3 of 3, 16 exceptions
sdc             fail      13 of 22: no ``[[timing.port]]`` for ``ref_fine``, scan
                          ports, drivers, loads and scan-shift budgets; no clock on
                          the port ``ref_clk`` that ``design.json`` names
==============  ========  ========================================================

The sdc items that remain belong to the sign-off configuration and to
``design.json``, not to the SDC. A configuration of the flow's own with those
entries passed the sdc check, 20 of 20, on the development top.
