R03 SRAM input hold: padding or an inverted launch branch
=========================================================

The SRAM inputs need 0.85 ns (address) to 1.11 ns (data and mask) of hold at
slow_1p08V_125C. After the trial placement (R02) every pix_clk hold miss, 395
endpoints at up to -0.67 ns with ideal clocks, sat at an SRAM input. One
post-placement repair at that stage, run by hand and not part of the flow,
needed 626 hold buffers.

The alternative, relaunching every macro input from a register on the
inverted clock (``INVERTED_LAUNCH`` in the SRAM wrappers), costs one flop per
input pin: about 900 scan flops of 64 um2 each, some 58,000 um2, against about
20 um2 for each hold buffer. It would also add a second clock edge to every
macro path and put those flops first in their scan chains.

We chose padding, and the flow repairs hold at the SRAM inputs with 0.1 ns
more margin than the rest of the design (run R04). The routed layout needed
1,701 hold buffers in all (1,476 after the clock tree, 225 at global route),
below the plan's estimate of about 1,800 delay cells, and the pin edges of the
macros routed without overflow. ``INVERTED_LAUNCH`` stays 0 in every wrapper.
