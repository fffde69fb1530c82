Run 16: first whole sign-off, on the layout of run 15
=====================================================

``signoff run signoff/jambolan_vld.toml`` on the routed layout of run 15
(commit 9545bcd) took 15 minutes. Of 32 checks, 28 passed, four had
nothing to judge, and two failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 243 s
           fail port_buffers: 129 ports meet logic with no buffer or pad between: coef_block[0], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jambolan_vld: run once with --record, and commit it
   PASS  drc          3 of 3 items passed, 918 s
   PASS  lvs          13 of 13 items passed, 497 s
   PASS  ir           2 of 2 items passed, 410 s
   figures: ... setup_slack_ns=0.68834 hold_slack_ns=0.045876 power_mw=47.289 ...

The ports were left bare because every output comes straight from a
flip-flop and every input goes straight into one, and the flow buffered no
port. Runs 17 to 19 fixed it, and the IR analysis gained the chip's feed
points.

Run 17 put ``buffer_ports`` ahead of placement repair (43 input and 106
output buffers) and a buffer on each test and reset port. Sign-off's
electrical check (``--only electrical,ir,rebuilt``) then showed two new
misses:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fetch.u_bank0.g_512x64.u_macro/A_DOUT[59] 81.15 fF (at most 64)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The scan outputs are driven by their ``test_mode`` gates, which
``buffer_ports`` leaves alone because they are constant in func. The bank
output had met its limit on the placement estimate and not once routed.
Run 18 buffered the scan outputs and repaired capacitance and slew again on
the global-route wires, with margins of 15% and 10%. That left one port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

Setup repair after the clock tree had moved loads of ``rst_core_n`` from its
port buffer back onto the port net. Run 19 holds every net between a port
and its buffer from placement on, and routes with no global-route overflow,
no detailed-route or antenna violation, and setup +0.678 ns and hold
+0.205 ns (slow) and +0.099 ns (fast) after extraction.

The IR analysis of run 16 fed the grid at every TopMetal1 pin shape, which
shows little. From run 17 on the feed points are where the chip's assumed
TopMetal2 straps cross the pins (the integration notes), 168 for ``VDD`` and
167 for ``VSS``, written by ``make power-sources`` into
``signoff/power_sources.toml`` and compared with the committed copy by the
``rebuilt`` check. IR still passed with them (run 17).
