Scan port clocks in shift
=========================

Scan chain 0 holds the top's 88 ``reg_clk`` flops (``SCAN_FIRST_CLOCK`` in
``flow/chub_cde/config.mk``). The functional constraints time its ports on
``reg_clk``; the shift constraints up to commit ``2089fb0`` put every
``scan_in`` and ``scan_out`` port on ``clk``, chain 0's included, and cut hold
both ways between the clocks. This record is the new check
(``scripts/scan_ports.tcl``, ``make check-scan-ports``) on those constraints and
on commit ``6cbbbc6``'s, which time chain 0's ports on ``reg_clk``.

Input: the top placed from commit ``6cbbbc6``'s layout inputs (the layout reads
only the functional constraints, so the shift change leaves it as it was),
written as a netlist from its ``3_place.odb``, with the placed lane's FF view,
four layout threads, at FF with ideal clocks.

Before the fix
--------------
The shift constraints of ``2089fb0``, exit 1::

  scan_in[0]     setup clk       reg_clk   4965.6   u_regs.u_port.req_held$_DFF_P_/SI
  FAIL: scan_in[0] is timed on clk for setup, its chain's register u_regs.u_port.req_held$_DFF_P_/SI on reg_clk
  scan_in[0]     hold  -         -         -        (unconstrained)
  FAIL: scan_in[0] has no hold check
  scan_out[0]    setup -         reg_clk   4937.4   u_regs.u_port.addr_held[1]$_DFFE_PP_/QN
  FAIL: scan_out[0]'s setup path to u_regs.u_port.addr_held[1]$_DFFE_PP_/QN has no clock at one end
  scan_out[0]    hold  -         -         -        (unconstrained)
  FAIL: scan_out[0] has no hold check
  SCAN PORTS FAIL chub_cde shift_2089fb0.sdc: 72 ports, 144 checks, 4 faults

``scan_out[0]``'s setup path is the crossing's ``set_max_delay``, which
has no clock at the port, and neither port has a hold check.

After the fix
-------------
The shift constraints of ``6cbbbc6``, exit 0::

  scan_in[0]     setup reg_clk   reg_clk   4937.6   u_regs.u_port.req_held$_DFF_P_/SI
  scan_in[0]     hold  reg_clk   reg_clk   0.1      u_regs.u_port.req_held$_DFF_P_/SI
  scan_out[0]    setup reg_clk   reg_clk   4909.4   u_regs.u_port.addr_held[1]$_DFFE_PP_/QN
  scan_out[0]    hold  reg_clk   reg_clk   45.8     u_regs.u_port.addr_held[1]$_DFFE_PP_/QN
  SCAN PORTS PASS chub_cde chub_cde_shift.sdc: 72 ports, 144 checks, 0 faults

The functional constraints, unchanged, exit 0::

  scan_in[0]     setup reg_clk   reg_clk   4937.8   u_regs.u_port.req_held$_DFF_P_/SI
  scan_in[0]     hold  reg_clk   reg_clk   0.1      u_regs.u_port.req_held$_DFF_P_/SI
  scan_out[0]    setup reg_clk   reg_clk   4909.4   u_regs.u_port.addr_held[1]$_DFFE_PP_/QN
  scan_out[0]    hold  reg_clk   reg_clk   45.8     u_regs.u_port.addr_held[1]$_DFFE_PP_/QN
  SCAN PORTS PASS chub_cde chub_cde_func.sdc: 72 ports, 144 checks, 0 faults

The lane's two constraint files pass on the placed lane (12 ports, 24
checks each); the lane has only ``clk``. The slack column comes from ideal
clocks without wires and only shows that a check exists; the slack of these
paths is sign-off's, in the release run.

``make check-scan-ports-negative`` deletes chain 0's ``reg_clk`` lines from
the present shift constraints and puts its ports back in the ``clk`` lists;
it requires both hold faults, and did.
