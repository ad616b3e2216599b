Top closure
===========

The top's first timing sign-off (``top_signoff_timing.rst``) failed on the
capture inputs, on shift-mode hold at the reset synchronizer, on slew over the
lanes and on clock edges in the scoring unit, and flat timing failed on the
reset paths into the lanes. These runs took the top from there to the layout
that had its whole sign-off. Setup is at SS and hold at FF throughout.

Reset distribution
------------------

Flat timing's worst path ran from ``rst_n`` through the gate that synthesis
had made of the test-mode bypass and the synchronizer output, into
``u_lane3``'s cost register (-178.4 ps). With ``test_mode`` held low the gate
still left ``rst_n`` sensitized. The ``clk`` domain's reset now leaves a
distribution register after the bypass. The first whole sign-off then found
the same structure in the ``reg_clk`` domain, where the crossing check read
``reg_rst_n`` reaching ``reg_ack`` and the request flops::

   fail reset/rst_n: reg_rst_n to u_regs.u_port.reg_ack: stage 1 of 2 (u_regs.u_port.reg_ack)
        must feed one flip-flop of its own clock and nothing else

so that domain has its register too. Each reset now acts one edge later, and
the interface specification and the testbench say so.

Checking hold from the reset pins in func, so that the layout would pad the
shift-mode miss, made the crossing check take them as synchronous. The hold
exception is back, and the top's ECO stage puts two delay cells behind
``rst_n`` and one behind ``reg_rst_n`` instead. Sign-off had read -22.6 ps at
the synchronizer and -5.4 ps at the distribution register in shift at FF, and
-2.0 ps at the register reset's synchronizer once its register was in.

The register domain's scan chain had ended on a held address flop and was
timed on ``clk`` at ``scan_out[4]``, which the crossing check read as a
crossing. The stitcher now gives that chain port 0, which the constraints
time on ``reg_clk``.

Capture inputs
--------------

The capture memory's clock had been moved up the tree to a fixed lead of
61 ps at FF on the placement's wire estimates. Sign-off read 29 ps at FF and
133 ps at SS against the reference register, because the memory's branch has
fewer cells than the registers' branch through the FFT's clock gate, and
because OCV takes 5% of both. With about 40 ps of delay cells on each input,
setup missed by 24 ps.

Three changes followed:

- The capture memory writes from registers alone (``doc/spec.rst``, RTL
  freeze), so ``cap_valid`` reaches no macro pin.
- Each data pin stands level with its write-data pin. In bus order over the
  macro's height the low bits had run 38 um down the macro's edge.
- The memory's clock tap and buffer size are chosen from the capture paths'
  own worst setup and hold slack, with the ECO's port buffers counted in, and
  the ECO stage sizes the buffer again on extracted wires. A first version
  scored taps by the mean register arrival. The register that the
  constraints take as reference sat 31 ps from it at SS, and the chosen tap
  missed by 17 ps at the clock tree stage.

At the clock tree stage the trade looked like this for one tap
(``clknet_2_0__f_clk``), setup and hold of the worst capture input in ps:

.. list-table::
   :header-rows: 1

   * - Memory clock buffer
     - Setup at SS
     - Hold at FF
   * - BUFx12f, LVT
     - +3.9
     - +8.9
   * - BUFx6f, LVT
     - +11.2
     - +8.0
   * - BUFx6f, RVT
     - +29.4
     - -1.0
   * - BUFx4, LVT
     - +34.8
     - -5.6

Extraction and slew
-------------------

Sign-off extracts with the kit's via resistances, and the flow did not. The
ECO stage found no slew fault where sign-off found 114 on nets that climb to
M6 and M7 over the lanes. With the same cut resistances in the ECO and final
extraction, the ECO found and repaired 13 to 18 faults, and sign-off read
none on the layouts that followed.

Scoring unit clock
------------------

The tree builder left the scoring unit's leaf buffers in the horizontal
channel, where its trunk arrives, up to 90 um from their registers in the
east strip. Holding sink clusters to 30 um did not change that, since the
registers of each leaf lay within 8 um of each other. The clock tree stage now
moves a leaf buffer that stands more than 20 um from its registers' centre
to that centre (25 buffers). Clock pins over 60 ps at TT fell from 110 to
65, and the worst from 86.8 to 81.9 ps. The rest was not traced, and the
row stays in ``signoff/pending``.

ECO rounds
----------

The ECO stage put its port buffers in after hold repair. On ``cap_valid`` the
buffer added its delay to four delay cells sized without it, and
``cap_valid`` to ``ready_n_q`` missed setup by 21 ps. A second ECO round
mended that but resized widely, routed 999 nets again and left 19
lane-to-scoring-unit paths short by up to 16.3 ps. The second round is gone.
The top's ECO now takes the delay cells off the capture port's paths (3),
puts every port buffer in, and then repairs, so hold is padded once with the
buffers in place.

Router violations
-----------------

Two violations stay on ``clknet_memory_3`` at the register file's ``rclk``
pin, whose M4 wire runs into the 24 nm gap between the pin and the memory's
own supply stripe. An M4 obstruction between the pin and the stripe, and an
M3 obstruction of 0.5 um west of the pin column, were each tried on one
re-routed net and left three and two.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Slew faults
     - Clock pins over 60 ps at TT
     - Other
   * - Pins level with the memory, tap and size by the capture paths' slack,
       cut resistances; timing sign-off
     - +14.2
     - -5.4, shift, distribution register
     - 0
     - 110, worst 86.8 ps
     - 
   * - Same with one delay cell on ``rst_n``; whole sign-off, stopped in DRC
     - met
     - met
     - 0
     - 110
     - crossings fail on both resets and on ``scan_out[4]``; 2 router
       violations
   * - Register reset's own register, chain 0 on ``reg_clk``, leaf buffers
       moved; timing sign-off
     - -16.3, 19 lane-to-scoring-unit endpoints
     - -2.0, shift, ``reg_rst_n``
     - 
     - 
     - 
   * - Same with a second ECO round; timing sign-off
     - -6.2, 6 endpoints
     - +11.3
     - 17
     - 65, worst 81.9 ps
     - crossings: the shift-mode reset entry matches nothing
   * - Port buffers ahead of the ECO's repairs, one round; ECO stage's own
       extraction and flat timing
     - +6.7 (flat +8.7)
     - +12.9 (flat +9.3, shift +9.3)
     - 
     - 
     - whole sign-off below
