.. ============================================================================
.. 010-current-rtl-placement.rst - placement of the current RTL
.. ============================================================================

Run 010: placement of the current RTL
=====================================

Two RTL changes followed run 007. The sequencer's channel select read past
the end of the configuration vector for channel numbers at and above
``CHANNELS``, which gave an unknown value that the equivalence job had to
accept as don't-care; it is now an explicit mux. The reset synchronizer's
test bypass was folded by synthesis into the reset logic of every register,
so the crossing search saw the port reset reach about 2,600 sys_clk
registers through logic that only case analysis blocks; the bypass is now
one kit mux cell.

The flow was rerun from synthesis into a separate build folder at 4 threads
(``make BUILD_DIR=build/trial THREADS=4 place``). The results are given
in the following table against run 007.

=============================== ============ ============
figure                          run 007      run 010
=============================== ============ ============
cells after synthesis           59,514       60,023
without buffers and ties        54,579       55,859
inverters                       6,216        8,104
standard-cell area with scan    982,509 um2  981,102 um2
setup WNS at placement (slow)   -0.145 ns    0.000 ns
worst hold, ideal clocks        -0.646 ns    -0.693 ns
=============================== ============ ============

The extra inverters come from the reset term, which synthesis now builds
at each register from the one reset net. Setup is met at placement. Hold is
repaired only after the clock tree.
