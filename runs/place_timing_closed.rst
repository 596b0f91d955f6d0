Placement timing after the RTL timing changes
=============================================

``make place`` on commit fedc75f with the fanout tree and the flow's
``scan_en`` multicycle (six threads, 11 minutes from synthesis to the
reports). Synthesis gave 97,929 cells. Timing at SS for setup and at FF for
hold, func SDC of the flow, placement parasitics, ideal clocks::

   slow  setup core_clk worst      6.3 ps  total        0.0 ps  failing 0
   slow  setup io_clk   worst    200.4 ps  total        0.0 ps  failing 0
   slow  setup fab_clk  worst     47.2 ps  total        0.0 ps  failing 0
   fast  hold core_clk worst    -14.7 ps  total    -4612.3 ps  failing 589
   fast  hold io_clk   worst      3.2 ps  total        0.0 ps  failing 0
   fast  hold fab_clk  worst     -3.5 ps  total     -854.5 ps  failing 463

``repair_timing`` started from -133.7 ps on core_clk (550 endpoints) and
ended with one buffer removed and 21 cells resized::

   0*    |  0 |  0 | 0 | 0 | 0 | +0.0% | -133.718 | ... | 550 | u_free_map/candidate\[1\]$_SDFFE_PP0P_/D
   final |  1 | 21 | 0 | 0 | 0 | +0.0% |    6.267 | ... |   0 | u_free_map/candidate\[1\]$_SDFFE_PP0P_/D

The worst core_clk path now runs from the ingress's open epoch register into
the free map's candidate search (+6.3 ps), and the next into the hold bank's
write staging (+9.4 ps). The worst fab_clk path is the scan output of the
second fabric stage (+47.2 ps), and io_clk has 200 ps to spare. Global route
estimate: no overflow, none in the fabric band. Placed area 23,906 µm² at
54% of the core, 108,570 instances with 6,278 taps and 3,837 repair buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (a8ab187, repaired placement)
     - After (fedc75f)
   * - core_clk WNS / TNS
     - -439.4 ps / -2172.6 ns
     - +6.3 ps / 0
   * - io_clk WNS
     - -422.6 ps (``scan_en``)
     - +200.4 ps
   * - fab_clk WNS
     - -445.8 ps (``scan_en``)
     - +47.2 ps
   * - ``make place``, synthesis to reports
     - 60 min, eight threads
     - 11 min, six threads

Hold is not judged before the clock tree. The SRAM arcs are the typical view
with the SDC's derate, so every path through a macro is an estimate.
