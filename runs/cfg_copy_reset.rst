cfg reset near a configuration copy
===================================

Bench test cfg_copy_reset pulses cfg_rst_n for 2 ns, 1.3 ns into one
cfg_clk cycle, in each cycle from two before copy_req rises to two after its
acknowledge reaches cfg_clk (cycles -2 to 4, where cycle 0 starts at the edge
that raises copy_req and the acknowledge arrives at the edge that starts
cycle 2). It does so in two settings, seven cases each:

* in mid-picture, with a PIC_SIZE write of the size already held starting
  the copy while a 128x128 picture runs, and
* in the copy that the core asks for after a core reset, with a list and a
  beat offered from the end of that reset.

After each case the test checks that cfg_ack is low while cfg_rst_n is low
and until the register port leaves reset, reads CONTROL, PIC_SIZE and
STATUS.CONFIGURED, has software write the configuration again and checks the
traffic after it. In mid-picture a write that was acknowledged before the
reset must leave the core going on, and a write still waiting for cfg_ack
must be performed after the reset, with ENABLE 0, so that rec_ready and
cand_ready stay low until CONTROL is written. After a core reset the list
must return in input order with LOST alone, and a picture started after the
rewrite must score correctly. The copy timing was confirmed once with a
probe of copy_req, copy_ack and the synchronized resets, outside the
repository. The test shares a run with cfg_reset (test=cfg_reset,cfg_copy_reset),
because the bench already has twelve runs.

Failure
-------

On the frozen RTL the run failed in cycles 0 and 1 in mid-picture::

  BENCH FAIL cfg_ack high before the cfg reset of cycle 0 was released (test cfg_reset,cfg_copy_reset, cycle 41328, 41327500)
  BENCH FAIL register 02 reads 00000000, expected 00200020 under mask ffffffff (test cfg_reset,cfg_copy_reset, cycle 41358, 41357500)
  BENCH FAIL rec_ready or cand_ready high after a PIC_SIZE write with ENABLE 0 (cfg reset in cycle 0) ...
  BENCH FAIL cfg_ack high before the cfg reset of cycle 1 was released ...

cfg_ack was gated by the cfg_rst_n pin alone, and its flop resets
synchronously at the next cfg_clk edge. A pulse that ends before that edge
lets the flop's old value out again, while the synchronized reset still holds
the register port. In cycle 0 the master saw that acknowledge, took its
PIC_SIZE write as done after the reset, and the reset then cleared it. The
core kept ENABLE 1, where a write after the reset carries ENABLE 0. Cycle 1
shows the same acknowledge after the master had lowered cfg_req. In no case
did the core take the registers' reset values in mid-picture, because the
core takes every started copy within three core cycles, before the next
cfg_clk edge can reset it.

Fix
---

The proposed fix gates cfg_ack with the synchronized reset as well
(rtl/imr_top.sv, one line), so it stays low until the port is out of reset,
and the waiting write is then served again.

=====  ============================================  ===========================================  ====================================
cycle  mid-picture, frozen RTL                       mid-picture, with the fix                    after a core reset (both)
=====  ============================================  ===========================================  ====================================
-2     write served after the reset, ENABLE 0 held   the same                                     the core takes the reset values
-1     write served after the reset, ENABLE 0 held   the same                                     the core takes the reset values
0      FAIL: acknowledge seen, write lost            write served again after the reset           the core takes the configuration
1      FAIL: cfg_ack high after the pulse            acknowledged before, the core goes on        the core takes the configuration
2      acknowledged before, the core goes on         the same                                     the core takes the configuration
3      acknowledged before, the core goes on         the same                                     the core takes the configuration
4      acknowledged before, the core goes on         the same                                     the core takes the configuration
=====  ============================================  ===========================================  ====================================

With the fix all twelve runs of design.json pass.

Not checked
-----------

In the bench the cfg_clk edges fall on core_clk edges, so only this phase
between the clocks was run, with one pulse width and one position in the
cycle. The core's handshake outputs have the same weakness, since they are
also gated by their pin alone: a 0.3 ns core_rst_n pulse in a scratch run
left rec_ready high at the next core_clk edge while the synchronized core
reset was still low. No bench test covers that, and the RTL was not changed
for it.
