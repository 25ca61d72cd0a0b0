.. ============================================================================
.. a5_signoff.rst
.. Runs A9 and A10, first whole sign-off of revision A
.. ============================================================================

==========================================
Runs A9 and A10, first sign-off runs of A
==========================================

1. What was run
===============

``signoff run signoff/mistelbach_ni.toml -j 2`` was started on the final
layout of run A9 (record of run A9), the first whole run of the sign-off
command on this design. Its logic checks could not read the final netlist, so
run A10 rebuilt the same flow in ``build/flow/A_next`` after a fix, and
``signoff run ... -D layout=A_next --only rtl,structure,crossings,equiv,power,ir``
judged it beside the whole run. The session closed before either run ended.
Every check below is marked with the run that gave it, and a check not listed
was not judged.

2. Run A9
=========

The logic checks, gate simulation, power and IR drop stopped at the reading
of the final netlist.

::

    ERROR rtl   yosys exited with 1: final.v:626164: ERROR: Cannot add cell
                `\macro_clock_tap_0' because a signal with the same name was
                already created

The clock-tree stage gave each register file's clock buffer and the net it
drives one name. The buffers keep ``macro_clock_tap_N`` and the nets are now
``macro_clock_net_N``. The following checks passed on run A9's layout.

.. table:: Checks of run A9 that ended

   =========== ======== ======================================================
   Check       Result   Note
   =========== ======== ======================================================
   lock        pass
   design      pass     14 of 14
   size        pass     synthesized cells within 1.5 times the plan
   lvs         pass     7 of 7; metal and vias traced to every pin, no
                        device extracted (ASAP7 has no LVS deck)
   grid        pass     7 of 7
   macros      pass     7 of 7, with the project's register-file model
   placement   pass     4 of 4, taps within 30 um
   antenna     N/A      the kit has no antenna rules
   =========== ======== ======================================================

The timing reports of the functional mode had been written when the session
closed, and the first paths of each report met: setup at SS, hold at FF and
at TT. The slack check itself had not ended, so no figure of it is quoted
here.

3. Run A10
==========

Run A10 is run A9's flow after the name fix, on the same netlist. Its flow
figures equal run A9's (setup +9.4 ps and hold +7.4 ps after the ECO, no
overflow, no router marker). The following table gives its checks.

.. table:: Checks of run A10

   =========== ======== ======================================================
   Check       Result   Note
   =========== ======== ======================================================
   equiv       pass     6 of 6, final netlist against the synthesized one,
                        scan_en held at 0
   rtl         pass     6 of 6, final netlist against the RTL, 1,749 s
   structure   fail     18 constant outputs not listed
   crossings   fail     2 of 5; one crossing not listed, one entry too wide
   power       pass     4 of 4, 2,481 s: 492 mW, of which 403 mW in the
                        register files and 22 mW in the clock (estimate)
   ir          pass     2 of 2, 3,498 s: 2.96% (20.7 mV) against 3%
   =========== ======== ======================================================

The constant outputs are ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata[31:16]``, which the specification fixes (no wait states, no error
response, no register bits above 15). They are now listed under ``[[allow]]``.

The crossings check took the ``[[crossing]]`` entry of ``hresetn`` for every
flop that ``hresetn`` reaches, including the hclk flops where it is
synchronous, and found the snapshot request level under a name that the RTL
does not use.

::

    fail synchroniser/hresetn: hresetn to u_cfg.config_dirty: stage 1 of 2
         must feed one flip-flop of its own clock and nothing else
    fail unlisted/func: u_cfg.cfg_ready (clk) to
         u_cfg.u_snapshot_wanted_sync.stage1 (hclk)

Each reset's entry now names the first stage of its synchronizer in the other
domain (``to``), and the handshake entry names ``u_cfg.cfg_ready``. Neither
change has been judged by a run yet, and both rows stay in signoff/pending
until one passes.

4. Not run
==========

Slack and clocks in both modes, electrical, DRC, routing, gate simulation and
the goals were not judged on either layout. The IR drop of 2.96% leaves
almost none of the 3% limit to the top's grid, which the integration notes
ask to share out. The project's
own equivalence proof of run A10 (``make equiv``) passed: the synthesized
netlist against the RTL, and the final netlist against the synthesized one.
