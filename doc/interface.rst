Interface
=========

The unit has two clocks. core_clk (1.0 GHz) runs the data path and the memory
test, and cfg_clk (200 MHz, asynchronous to core_clk) runs the register port.
Every input and output below is sampled or launched on the rising edge of its
clock. A valid/ready transfer takes place in a cycle in which both are 1. A
source keeps valid and its data stable until the transfer.

Ports
-----

=================  ====  =====  =========  ============================================
port               dir   width  clock      meaning
=================  ====  =====  =========  ============================================
core_clk           in    1                 core clock
cfg_clk            in    1                 register-port clock
core_rst_n         in    1                 core reset, active low, asynchronous
cfg_rst_n          in    1                 register-port reset, active low, asynchronous
rec_valid          in    1      core_clk   reconstructed block offered
rec_ready          out   1      core_clk   reconstructed block accepted
rec_data           in    160    core_clk   4x4 samples, raster order
rec_pos            in    16     core_clk   {x / 4 (11 bits), y / 4 in the CTU row (5 bits)}
cand_valid         in    1      core_clk   candidate list offered
cand_ready         out   1      core_clk   candidate list accepted
cand_modes         in    154    core_clk   22 modes of 7 bits, candidate 0 in bits 6:0
cand_geom          in    26     core_clk   {x0 / 4 (11), y0 / 4 (11), width code (2), height code (2)}
sort_valid         out   1      core_clk   sorted list offered
sort_ready         in    1      core_clk   sorted list accepted
sort_modes         out   154    core_clk   22 modes of 7 bits, first in bits 6:0
cfg_req            in    1      cfg_clk    register access requested
cfg_we             in    1      cfg_clk    1 for a write
cfg_addr           in    8      cfg_clk    register index
cfg_wdata          in    32     cfg_clk    write data
cfg_ack            out   1      cfg_clk    access done
cfg_rdata          out   32     cfg_clk    read data, valid while cfg_ack is 1
test_mode          in    1      core_clk   scan test; held 0 in use
scan_en            in    1      core_clk   scan shift enable
scan_in            in    16     core_clk   scan chain inputs
scan_out           out   16     core_clk   scan chain outputs
mbist_en           in    1      core_clk   memories given to the memory test
mbist_start        in    1      core_clk   starts a memory test run
mbist_done         out   1      core_clk   memory test run finished
mbist_fail         out   1      core_clk   some memory failed the last run
=================  ====  =====  =========  ============================================

Size codes 0, 1 and 2 mean 8, 16 and 32 samples. In rec_data, sample
(row r, column c) of the block is bits 10 * (4r + c) + 9 down to 10 * (4r + c).
In the RTL the scan outputs are tied low. Scan chains are stitched after
placement.

Reconstructed samples
---------------------

A beat writes one 4x4 block at x = 4 * rec_pos[15:5] and at row
4 * rec_pos[4:0] of the CTU row that the writer is filling. The writer fills
the CTUs of a picture in raster order, and moves on to the next CTU once every
block of the current one that lies inside the picture has been written. The
source must send the beats of a CTU only after every beat of the previous CTU.
A beat may be written more than once, and the last write counts. A CU
accepted before a rewrite of a block that it reads may score, for each sample
of that block, the value before or after the rewrite.

A beat outside the picture, or outside the current CTU, is accepted, dropped,
and sets error bit REC. rec_ready is held low from the transfer of a CTU's
last block until the writer has copied that CTU and moved on, so a source
that waits for rec_ready never sends a beat of the next CTU early. rec_ready
is also low while CONTROL.ENABLE is 0, in every cycle after an edge that
samples mbist_en at 1, and while core_rst_n is low.

The copy is longest at the last CTU of a row. In a picture N CTUs wide (the
width divided by 128, rounded up), the CTUs of a row are numbered 0 to N - 1.
When no candidate list is in progress (every accepted list has been
returned) from the transfer of a CTU's last block until rec_ready rises,
rec_ready is low in at most the following number of cycles after that
transfer.

=====================================================  ======
CTU of the row                                         cycles
=====================================================  ======
0, where N > 1                                         84
any other CTU but the last, and the only one at N = 1  92
N - 1, where N > 1 and N - 1 is a multiple of 3        98
N - 1, where N > 1 otherwise                           95
=====================================================  ======

A list in progress in that time can be loaded beside the copy, and the
loader's reads of the memories come first, so each such list adds up to 60
cycles. The bounds assume that ENABLE stays 1, mbist_en stays 0 and no
PIC_START write is taken in that time.

After a core reset, beats are accepted and dropped without
REC until the next picture start (a CU at (0, 0) or CONTROL.PIC_START). The
writer accepts at most one beat every two cycles.

rec_pos carries no CTU row, so the writer places every beat in the CTU row
that it is filling. A beat in the columns of the current CTU belongs to it,
also at the last CTU of a row and in a picture one CTU wide.

Candidate lists and sorted lists
--------------------------------

A candidate list describes one CU, at any position on the 4-sample grid at
which it lies inside one CTU and inside the picture. The parser sends the
lists in decode order. The unit queues up to two accepted lists, the first of
which is loaded, so it holds at most four lists that it has accepted and not
yet returned (two queued, and two being scored or in the output register).
It returns sorted lists in the order in which lists were accepted. A CU is
scored only once every available sample that it reads has been written (the
CU waits otherwise), and, where it reads the three rows above its CTU row,
once the line buffer holds them at every x that it reads.
In pictures at least three CTUs wide this condition never delays a CU
beyond the waits on the writer's CTU below. At every picture
width the line buffer takes a CTU's bottom rows only by the copy that
follows that CTU's last block, so a CU that reads them waits for the whole
CTU above. A CU at x = 0 at the top of a CTU row, of any size, reads
nothing but the line buffer, and so waits for the whole first CTU of the
row above however early the samples that it reads were written (Throughput
and latency). Every other CU that reads the line buffer also reads samples
of its own CTU row, which come only after that copy in decode order.
A CU that reads any sample of its own CTU also waits until the writer fills
that CTU, so that every CTU before it has been completed and copied. A CU at
the top-left corner of its CTU reads no sample of its own CTU. Where a CTU
lies to its left in the same CTU row, such a CU may start as soon as the
writer fills that CTU, while it is still being written or copied. A CU at
x = 0 at the top of a CTU row reads only the line buffer, and may start once
the copy of the first CTU of the row above has ended and the writer has
moved on, while the rest of that row is still being written (in a picture
one CTU wide, once the writer fills the CU's own CTU). A list
that waits for samples that never come is cleared only by a core reset. The
CU's own samples are normally sent after its sorted list has been returned.

A waiting CU whose CTU is completed and copied by further beats before its
reads are issued returns its input order with ORDER; if its reads were
already issued, it returns its sorted list. Which of the two happens depends
on timing, and a source that follows the order above never sees either.

Once the last CTU of a picture has been copied, the writer is past every CTU
of that picture until the next picture start. A list of the picture taken
then returns its input order with ORDER (13 cycles from its transfer to
sort_valid in the testbench's picture_end_list, with nothing else in
progress), and every beat
is accepted, dropped and sets REC.

A CU at (0, 0) starts a picture: before it is scored, the writer finishes what
it holds, clears every written flag, forgets the line buffer's contents and
starts filling CTU (0, 0). A CU at (0, 0) with GEOM starts no picture. Every
beat of the previous picture must have been accepted before this CU is
offered. Beats of a picture started by a CU at (0, 0) are sent only after that
CU's sorted list has been returned.

A picture whose first CU sends no candidate list (an inter CU, or an intra CU
of 64x64) has no CU at (0, 0). Software starts such a picture, and may start
any picture, by writing 1 to CONTROL.PIC_START between pictures: after every
beat of the previous picture has been accepted and every accepted list has
been returned, and before the first beat or list of the next picture. The
write's cfg_ack comes only once the core has taken the start, and from then
until the writer has started the picture, rec_ready and cand_ready are low,
so a beat or a list sent after cfg_ack belongs to the new picture. A CU at
(0, 0) that follows a PIC_START before any beat of its picture starts the
picture again, which changes nothing. The start takes the picture size that
the core holds at that moment, so PIC_SIZE is written before PIC_START. The
same write sets ENABLE, so software writes 3 to CONTROL to start a picture
and keep the unit enabled. A core reset after the core has taken the start
loses it with the rest of the picture, and software writes PIC_START again.
A cfg reset while a PIC_START write waits for its cfg_ack may or may not
start the picture.

sort_valid stays 1, with sort_modes unchanged, until sort_ready is 1. While a
sorted list waits, the unit goes on accepting beats, goes on accepting up to
two candidate lists, and finishes the CU it is scoring. It starts the next CU
only when its result has room.

cand_ready is low while CONTROL.ENABLE is 0, in every cycle after an edge
that samples mbist_en at 1, and while core_rst_n is low. ENABLE at 0 stops
only the acceptance of beats and lists. Lists already accepted are scored and
returned, and one that waits for samples goes on waiting.

Throughput and latency
----------------------

With four lanes a 16x16 CU is scored in 6 rounds of 32 cycles, so CUs whose
samples are all written follow each other every 192 cycles. From the transfer
of the last beat that a waiting 16x16 CU reads to sort_valid, with nothing
else in progress, at most 240 cycles pass, except for a CU at x = 0 at the
top of a CTU row. This also holds when that beat completes the CTU to the
CU's left, whose copy then runs beside the CU's load.

A CU at x = 0 at the top of a CTU row waits until the first CTU of the row
above is complete and copied (Candidate lists and sorted lists), so for it
the 240 cycles count from the later of its own last beat and that CTU's
last beat: sort_valid comes 206 cycles after that CTU's last beat at four
lanes and 176 at six, 213 and 183 in a picture one CTU wide. The
specification's bound, from the last neighbour sample accepted, is missed
for such a CU wherever that CTU's last beat comes more than 34 cycles after
the CU's own (64 at six lanes; 27 and 57 in a picture one CTU wide), at
every picture width. Where the CTU's last block came 602 cycles after the
block (8, 124), the last that the 16x16 CU at (0, 128) reads, sort_valid
came 808 cycles after that block at four lanes and 778 at six in pictures
256 to 640 wide, and 815 and 785 in a picture 128 wide (design review F7, a
listed miss; make bench-before's row start cases).

Registers
---------

The register port uses a four-phase handshake on cfg_clk. The master raises
cfg_req with cfg_we, cfg_addr and cfg_wdata stable. The unit performs the
access and raises cfg_ack, with cfg_rdata valid for a read. The master then
lowers cfg_req, and the unit lowers cfg_ack. cfg_ack rises at least one cycle
after cfg_req and falls in the cycle after cfg_req is seen low. An unmapped
address reads as 0 and ignores writes.

======  ============  ======  ==========================================================
index   name          access  fields
======  ============  ======  ==========================================================
0x00    ID            R       31:16 0x494D, 15:8 version 0x01, 7:0 LANES
0x01    CONTROL       RW      0 ENABLE (reset 0); 1 PIC_START (write 1 to start a picture, reads 0)
0x02    PIC_SIZE      RW      10:0 WIDTH4 and 26:16 HEIGHT4, the picture's size in 4-sample units (reset 0)
0x03    STATUS        R/W1C   0 GEOM, 1 MODE, 2 ORDER, 3 LOST, 4 REC (sticky errors); 8 CONFIGURED (R)
0x04    CU_COUNT      R       lists returned on sort_modes since the core reset, also in input order, modulo 2^32
0x05    MBIST_STATUS  R       21:0 FAIL per macro, 30 DONE, 31 FAIL (any)
======  ============  ======  ==========================================================

Reserved bits read as 0 and ignore writes. Writing 1 to a sticky bit of
STATUS clears it. A bit that is set by an event and cleared in the same access
stays set. CONFIGURED is 1 when the core holds a copy of CONTROL and PIC_SIZE,
also when that copy holds the reset values. MBIST_STATUS and its FAIL bits are
described with the memory test.

Configuration and status transfer
---------------------------------

The core uses its own copy of CONTROL and PIC_SIZE. A write to either register
sends both to the core through a synchronized request and acknowledge. The
copy takes effect in the core at most five cfg_clk cycles and three core_clk
cycles after cfg_ack. A copy leaves with the write's cfg_ack unless the
previous copy is still in its handshake, which lasts six cfg_clk cycles from
one request to the next, three for the rise and three for the fall of the
request, because the core answers each change within three core_clk cycles
and its acknowledge then passes a two-flop synchronizer. A write performed in
the cycle after a copy has left therefore waits five cfg_clk cycles, and the
core takes the copy at the third core_clk edge after the request. Measured
with the testbench at a core_clk period of 0.90625 ns, 300 writes of PIC_SIZE
sent back to back took effect at most 27.7 ns after their cfg_ack. Software
changes PIC_SIZE only between pictures, and a write during a picture takes
effect at an unspecified CU boundary.

Status moves the other way in a continuous loop. The core captures its error
events, its CU count and the memory test status, and the register port takes
them over some 30 ns later. A read of STATUS, CU_COUNT or MBIST_STATUS
therefore returns a value at most about 50 ns old. The order of a register
access and a transfer on the data ports is free: a read during a CU returns
either the count before or after that CU.

Resets
------

Each reset is asserted asynchronously and released inside the unit through a
two-flop synchronizer of its own domain. A reset of one domain alone acts as
follows.

core_rst_n low
  rec_ready, cand_ready and sort_valid fall at once, without waiting for a
  clock edge, and stay low until the core has left reset, two core_clk edges
  after core_rst_n rises, also after a pulse shorter than a cycle. No transfer
  is accepted or offered while the core is in reset.
  Lists in progress and the written flags are lost, and the core's copy of
  the configuration returns to its reset value. Once the reset ends, the core
  asks the register port for a full copy of the configuration, and accepts
  beats and candidate lists again only once the copy has arrived
  (CONFIGURED). Only a copy requested after the core has left reset
  configures it. A copy that was already requested then, with the words of
  an earlier moment, is acknowledged without effect and a fresh copy follows,
  so the first configuration that the core takes holds every write
  acknowledged before the core left reset. A PIC_START carried by such a copy
  takes effect with the fresh one. Until the next picture start (a CU at (0, 0) or a write of 1 to
  CONTROL.PIC_START), every CU returns its input order and sets LOST, and
  beats are accepted and dropped. A write of 1 to PIC_START while the core is
  in reset is acknowledged once the core has taken it after the reset. CU_COUNT
  restarts from 0. The register port is not disturbed, so CU_COUNT,
  STATUS.CONFIGURED and MBIST_STATUS read the values captured before the
  reset until the first status transfer after it, at most about 50 ns after
  the core has left reset. Error events of the last 45 ns before the reset
  may be lost, because an event waits up to one status loop of six cfg_clk
  cycles to be captured and three more to reach STATUS.

cfg_rst_n low
  cfg_ack falls at once and stays low until the register port has left
  reset, two cfg_clk edges after cfg_rst_n rises, also after a pulse shorter
  than a cycle. A request that the master holds high across the reset is
  performed again after it. The registers return to their reset values, and
  the sticky bits are cleared. The core keeps its configuration and goes on.
  A status transfer in progress completes after the reset ends. An error
  event of the last 45 ns before the reset, or during it, may still read 1
  after it. CONTROL and PIC_SIZE read as 0 until they are written again, and
  a later core reset then copies those values.

  A cfg reset near a configuration copy never hands the core part of a
  copy. A write whose cfg_ack the master saw before the reset has reached the core,
  and one still waiting for cfg_ack is performed after the reset, with the
  other register at its reset value. In the copy after a core reset, the core
  takes the configuration if the copy comes first. If the cfg reset comes
  first, the core takes the reset values and accepts no beat or list until
  software has written the configuration again.

An access in the first cfg_clk cycle after cfg_rst_n is released internally
is served normally. A beat or a candidate list offered in the first cycle
after the core is configured again is accepted normally.

Memory test
-----------

In every cycle after an edge that samples mbist_en at 1, the 22 macros
belong to the memory test, and rec_ready and cand_ready are low. A run
applies March C-
({any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)}) to
all 22 macros at once, one operation a cycle, with all-zero and all-one
words. The template RAM takes part over the first 64 addresses of each
element and idles over the rest. Each collar compares the words read from its
macro with the expected word and keeps a FAIL bit. A run must end in fewer
than 6,000 core_clk cycles, counted from edge 0 of the run (mbist_start
below) to the first edge that samples mbist_done at 1.

The run overwrites the stored samples, so the next picture starts with a CU
at (0, 0) or a write of 1 to CONTROL.PIC_START. mbist_en is raised only
between pictures, once every accepted list has been returned, because a CU or
a copy in progress goes on while mbist_en is 1 and would use the macros during
the test.

mbist_en is sampled at every core_clk edge, and the traffic ports, the
collars and the controller all act on the sampled value from the cycle after
that edge. The pin is timed at its input budget of 550 ps in the func and
mbist modes.

BIST register map
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - pin or field
     - access
     - function
   * - mbist_en (pin, core_clk)
     - in
     - An edge that samples 1 connects the macros to the test controller
       through the collars and holds rec_ready and cand_ready low, both for
       the cycle after that edge. An edge that samples 0 gives the macros
       back to the functional ports for the cycle after it, and during a run
       it stops the run at any edge before the one at which mbist_done rises
       (Stopped runs). A list offered while mbist_en is 1 is taken at the
       edge after the first one that samples mbist_en at 0.
   * - mbist_start (pin, core_clk)
     - in
     - A change from 0 to 1 sampled at an edge that also samples mbist_en at
       1 starts a run, with that edge as edge 0 of the run. The change is
       ignored while a run is in progress (until mbist_done rises), and a
       level held at 1 starts no further run.
       A core reset clears the edge detection, so a level held at 1 across a
       core reset starts a run at the first edge after the core has left
       reset, if that edge samples mbist_en at 1.
   * - mbist_done (pin, core_clk)
     - out
     - Falls at edge 1 of a run, rises when the run has ended and its last
       compare has reached the FAIL bits (edge 2,564 of the run), and then
       stays 1 until the next start, also after mbist_en falls. It stays 0
       after a stopped run. Falls at the first core_clk edge of a core reset.
   * - mbist_fail (pin, core_clk)
     - out
     - OR of the FAIL bits, one cycle behind them. Falls at the first
       core_clk edge of a core reset.
   * - MBIST_STATUS[21:0] FAIL
     - R
     - One bit a macro, numbered as below. Set by a read that differs from
       the expected word, cleared at the start of a run and by a core reset.
       A read that a stop keeps from being made is not compared.
   * - MBIST_STATUS[29:22]
     - R
     - Read as 0.
   * - MBIST_STATUS[30] DONE
     - R
     - mbist_done.
   * - MBIST_STATUS[31] FAIL
     - R
     - OR of bits 21:0.

MBIST_STATUS is register 0x05. It reaches the register port through the
status loop, so a read returns its value of at most about 50 ns before. It is
read at least 50 ns after mbist_done rises, and DONE is polled only from 50 ns
after a start, because until then it can still show the DONE of the run
before. MBIST_STATUS reads as 0 until the first run. During a run DONE is 0
and the FAIL bits show the faults found so far. A whole run's result stays in
MBIST_STATUS and on the pins until the next start or core reset.

=====  ============================================  =================  ==========================
bit    macro                                         cell               wrapper instance
=====  ============================================  =================  ==========================
0-14   line buffer row q (0 to 2), bank b (0 to 4),  fakeram_256x64     u_memories.g_lb[5q + b]
       at bit 5q + b
15-20  store bank s (0 to 5), at bit 15 + s          fakeram_256x128    u_memories.g_store[s]
21     template RAM                                  fakeregfile_64x64  u_memories.u_tpl_sram
=====  ============================================  =================  ==========================

Stopped runs
~~~~~~~~~~~~

A run issues one operation a cycle. Counted from edge 0 of the run, step k
of March C- is issued in cycle k, between edges k and k + 1, and the macros
perform it at edge k + 1. Cycles 1 to 256 write any(w0). Each of the four
elements of two operations takes 512 cycles and begins with its first read,
in cycles 257, 769, 1,281 and 1,793, so the cycle in which an element begins
is the cycle of its first read, with no cycle between two elements. any(r0)
reads from cycle 2,305 to the run's last read in cycle 2,560. A read that
differs from the expected word sets its FAIL bit at the second edge after the
one that performs it, mbist_fail follows one edge later, and mbist_done rises
at edge 2,564.

The first edge S of a run, from edge 1 to edge 2,563, that samples mbist_en
at 0 stops the run. The operation of cycle S is neither made nor compared,
every read made before cycle S is compared as in a whole run, and the
controller is idle from edge S + 1. The run does not go on when mbist_en
returns to 1, also when a single edge has sampled it at 0, and mbist_done
stays 0. The table gives the state once the last compare has arrived, from
edge S + 3 on the pins and 50 ns later in MBIST_STATUS. mbist_fail and
MBIST_STATUS[31] are the OR of the FAIL bits, as in a whole run.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - edge S that samples mbist_en at 0
     - not made
     - FAIL bit, macro without a fault
     - FAIL bit, macro with a fault found before S
     - DONE and mbist_done
   * - an element's first read, where the element begins (257, 769, 1,281,
       1,793, 2,305)
     - that read
     - 0
     - 1
     - 0
   * - a read in mid-element
     - that read
     - 0
     - 1
     - 0
   * - an element's last write (256, 768, 1,280, 1,792, 2,304)
     - that write
     - 0
     - 1
     - 0
   * - the last read of the run (2,560)
     - that read
     - 0
     - 1
     - 0
   * - after the last read (2,561 to 2,563)
     - nothing
     - 0
     - 1
     - 0
   * - from 2,564 on, where mbist_done rises
     - nothing, the run is whole
     - 0
     - 1
     - 1

A fault that a stopped run has not reached leaves its FAIL bit at 0, so after
a stop the FAIL bits name faults found and are no pass. Only DONE at 1 marks a
whole run, and every edge of the run up to edge 2,563, the last before
mbist_done rises, must therefore sample mbist_en at 1. A new run needs a
change of mbist_start from 0 to 1 sampled at an edge that samples mbist_en
at 1, which may be the first edge that samples it at 1 again. It clears the
FAIL bits and runs whole, in 2,565 cycles.

Release 1.0 behaves as the design review states in R31. It compares the read
of cycle S, which is not made, against the macro's held output, which holds
the last word that the previous element read or wrote. A stop in an element's
first read therefore sets the FAIL bits of macros without a fault:
MBIST_STATUS reads 0x803F_FFFF after a stop in cycle 769 or 2,305 and
0x801F_FFFF in cycle 1,281 or 1,793, where the template RAM idles at word 255,
with mbist_fail 1. A stop in cycle 257 does the same when an earlier stopped
run has left ones in word 255 (0x801F_FFFF). In release 1.0 the FAIL bits and
mbist_fail are a result only while DONE is 1. Release 1.1 sends no compare for
a read issued with mbist_en at 0.

Resets and mode changes during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of each change and of three accesses in the first
cycle after it ends: a read of MBIST_STATUS, a candidate list and a new run
(a change of mbist_start from 0 to 1). For a core reset that cycle is the
first core_clk cycle after the core has left reset, and for a cfg reset the
first cfg_clk cycle after the register port has left reset, each two edges of
its clock after the reset pin rises. For a change of mbist_en it is the first
core_clk cycle after the edge that samples the new level. In each case
mbist_en is 1 in that cycle and stays 1 until the new run has ended.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - change during a run
     - the run
     - MBIST_STATUS read
     - candidate list
     - new run
   * - core_rst_n low, mbist_en held at 1
     - Ends at the first core_clk edge of the reset. From that edge the FAIL
       bits, DONE, mbist_done and mbist_fail are 0, and the macros stay with
       the idle controller.
     - The value captured before the reset or 0, until the first status
       transfer after the reset, at most about 50 ns after the core has left
       reset. Then 0 until the next run.
     - Taken at the edge after the first one that samples mbist_en at 0,
       once the core is configured again, and handled as any list after a
       core reset (Resets).
     - Starts and runs whole.
   * - cfg_rst_n low
     - Goes on and ends as a whole run. The pins are not affected.
     - 0 until the first status transfer after the reset, at most about
       50 ns after the register port has left reset. Then the run's state,
       and its result after mbist_done rises.
     - Taken at the edge after the first one that samples mbist_en at 0,
       with the configuration that the core keeps.
     - Ignored, because the run is still in progress. That run ends after
       its own 2,565 cycles.
   * - mbist_en raised while a CU is scored (no run yet)
     - A run started then ends as a run alone, because the collars give the
       macros to the controller from the cycle after the edge that samples
       mbist_en at 1, and no functional port reaches them until an edge
       samples it at 0. The CU in progress and every list already accepted
       are scored on with whatever the macros return, and each
       returns its own 22 modes in an unspecified order.
     - The value before the change (the last run's DONE and FAIL bits), or
       0 once a new start has reached the register.
     - Taken at the edge after the first one that samples mbist_en at 0.
       The stored samples are lost as in any run, so the next picture starts
       with a CU at (0, 0) or PIC_START.
     - Starts and runs whole.
   * - mbist_en sampled at 0 by one or more edges, then at 1 again
     - Stopped as in Stopped runs, and does not go on. In the cycles after
       the edges that sample mbist_en at 0, rec_ready and cand_ready may
       rise, and a beat or a list taken then is scored or written as in the
       row above once mbist_en is sampled at 1.
     - The stopped run's state: DONE 0, and FAIL bits for the faults found
       before the stop only.
     - Taken at the edge after the first one that samples mbist_en at 0.
     - Starts and runs whole.

In release 1.0 a change of mbist_en to 0 in an element's first read sets the
FAIL bits of macros without a fault, as in Stopped runs.

Memory test results
~~~~~~~~~~~~~~~~~~~

The first table holds the results of release 1.0. Every row but the last was
simulated in the closure run of commit 3835221,
on the RTL by the testbench (tb/imr_tb.sv, the +test and plusargs given, each
listed in design.json) and on the routed netlist of the closure layout by
``make check-mbist-rows``, which runs tests/netlist_tb.sv once for each row
with the plusargs given. Each run checks its own figures, and every one
passed. The six netlist rows ran one after the other on one thread, in 1.5 s
(mbist), 19.8 s (mbist_macros), 2.6 s (mbist_every), 2.2 s (mbist_restart),
3.0 s (mbist_abort) and 2.1 s (mbist_first_cu). The last row is in neither
list, and its readings come from the RTL and the routed netlist of the
release layout of commit 4c68815. runs/mbist_results.rst records both
layouts. The macro models
plant the faults. +fault=K and +fault_each_ns hold bit K of word 37 + 11K
(word 12 in the template RAM) of macro K at 1, +fault_ones_ns
holds bit 3 of word 21 at 1 in every macro, and +fault_zeros_ns holds bit 59
(123 in the store) of word 100 (36 in the template RAM) at 0 instead. Each
whole run took 2,565 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - case
     - RTL
     - routed netlist of the closure layout
   * - clean run
     - ``+test=mbist +fault=3 +fault_ns=15000 +fault_ones_ns=20000
       +fault_zeros_ns=25000``, first run: 2,565 cycles, mbist_fail 0,
       MBIST_STATUS 0x4000_0000, then a 128 x 128 picture as the model.
     - ``+test=mbist``: 2,565 cycles, mbist_fail 0, MBIST_STATUS 0x4000_0000.
   * - stuck bit in each line-buffer macro (bits 0 to 14)
     - ``+test=mbist_macros +fault_each_ns=1000 +fault_turn_ns=3000``: 22
       runs, run K while macro K alone holds its bit (from 1,000 + 3,000K ns
       for 3,000 ns). Runs 0 to 14 read 0xC000_0001 to 0xC000_4000, each FAIL
       bit alone, with mbist_fail 1. The mbist run above also reads
       0xC000_0008 for +fault=3.
     - ``+test=mbist_macros +fault_each_ns=1000 +fault_turn_ns=3000``: runs
       0 to 14 read 0xC000_0001 to 0xC000_4000, each FAIL bit alone, with
       mbist_fail 1.
   * - stuck bit in each store macro (bits 15 to 20)
     - The same run: runs 15 to 20 read 0xC000_8000 to 0xC010_0000.
     - The same run: runs 15 to 20 read 0xC000_8000 to 0xC010_0000.
   * - stuck bit in the template RAM (bit 21)
     - The same run: run 21 reads 0xC020_0000.
     - The same run: run 21 reads 0xC020_0000.
   * - every macro stuck at 1
     - The mbist run above, from 20,000 ns: 0xC03F_FFFF, mbist_fail 1.
     - ``+test=mbist_every +fault_ones_ns=1000 +fault_zeros_ns=5000``, first
       run: 0xC03F_FFFF, mbist_fail 1.
   * - every macro stuck at 0
     - The mbist run above, from 25,000 ns: 0xC03F_FFFF, mbist_fail 1.
     - The same run, second run: 0xC03F_FFFF, mbist_fail 1.
   * - mbist_start pulsed during a run
     - mbist_restart in ``+test=registers,mbist_restart,mbist_abort,mbist_first_cu``:
       26 one-cycle pulses, one every 97 cycles, then
       a level from 3 cycles before mbist_done to 50 cycles after it. The run
       takes 2,565 cycles like the plain run before it, mbist_done stays 1
       under the level, and MBIST_STATUS reads 0x4000_0000. The mbist run
       above has a 3-cycle pulse at cycle 1,000 in its clean run.
     - ``+test=mbist_restart``: as on the RTL.
   * - mbist_en low in mid-run
     - mbist_abort in the same run: mbist_en first sampled 0 at edge 1,301 of the
       run, in down(r0, w1). mbist_done and mbist_fail stay 0, MBIST_STATUS
       reads 0x0000_0000, the 84 lists of a 256 x 192 picture sent after the
       stop return as the model with no error bit, and the next whole run takes
       2,565 cycles and reads 0x4000_0000.
     - ``+test=mbist_abort``: as on the RTL, with a 128 x 160 picture whose
       4 lists read all 22 macros (the store and template RAM directly, the
       line buffer after the first CTU is copied into it).
   * - first CU after a whole run
     - mbist_first_cu in the same run: the picture's first list is offered while
       mbist_en is still 1 after the run and is not taken for 20 cycles. It
       is taken at the first edge that samples mbist_en at 0, and the 84
       lists of the 256 x 192 picture return as the model.
     - ``+test=mbist_first_cu``: taken at the first edge, and the 4 lists of
       the 128 x 160 picture return as the model.
   * - stop in an element's first read
     - ``+test=mbist_abort +stop_cycle=769`` (first read of up(r1, w0)),
       ``1281`` (down(r0, w1)) and ``2305`` (any(r0)): DONE 0 with
       MBIST_STATUS 0x803F_FFFF, 0x801F_FFFF and 0x803F_FFFF and mbist_fail
       1, as described in Stopped runs. The run reports these as faults,
       and is not in design.json. The picture and the next whole run pass.
     - On the release layout, the same plusargs: the same readings.

The twelve netlist rows of both tables were run again on the routed netlist
of release 2.0, the 1.1 GHz grade, by ``make grade-check-mbist-rows`` and
``make grade-check-mbist-eco-rows`` in its recorded sign-off run
(runs/release_2.0.rst). All twelve passed with the readings of the ECO
layout's column, each whole run in 2,565 cycles.

The rows below were simulated for release 1.1 on its patched copy, by the
RTL runs of commit a3a0096 (the tests named, each in the bench run of
design.json of release 1.1 that the row gives) and by ``make
check-mbist-eco-rows``, which runs tests/netlist_tb.sv once for each of its
rows. Every RTL run passed, also with the index checks bound in. The column of
the ECO layout's routed netlist comes from ``make check-mbist-eco-rows`` in
the release run of commit 5f17cb8 (runs/release_1.1.rst), in which all six
rows passed. runs/mbist_stop_modes.rst records the runs, with the same rows
on the patched synthesized netlist and on the 1.0 RTL and routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - RTL of release 1.1
     - routed netlist of the ECO layout
   * - a stop in each kind of cycle
     - mbist_stop in ``+test=mbist_macros,mbist_stop +fault_each_ns=1000
       +fault_turn_ns=3000``: stops in cycles 257, 769, 1,281, 1,793 and
       2,305 (each element's first read), 1,025 and 2,400 (reads in
       mid-element), 256, 768 and 1,792 (last writes), 2,560 (last read),
       2,563 and 2,564, and one cycle of mbist_en at 0 in cycle 1,281
       followed by 3,000 cycles at 1. MBIST_STATUS reads 0x0000_0000 with
       mbist_done and mbist_fail 0 after every stop but the one in cycle
       2,564, which reads 0x4000_0000 with mbist_done 1, and the run after
       each stop takes 2,565 cycles and reads 0x4000_0000.
     - Row mbist_stop: the same 13 stops and the cycle of mbist_en at 0 in
       cycle 1,281. MBIST_STATUS reads 0x0000_0000 with mbist_done and
       mbist_fail 0 after each but the stop in cycle 2,564, which reads
       0x4000_0000 with mbist_done 1, and each run after a stop takes 2,565
       cycles and reads 0x4000_0000.
   * - a stop after a fault is found
     - mbist_stop_fault in ``+test=mbist,mbist_stop_fault +fault=3
       +fault_ns=15000 +fault_ones_ns=20000 +fault_zeros_ns=25000``: a stop in
       cycle 769 reads 0x8000_0008 with mbist_fail 1, the stuck bit of macro 3
       alone, then a stop in cycle 257 reads 0x0000_0000, and the whole run
       after them reads 0xC03F_FFFF.
     - Row mbist_stop_fault, with bit 3 of word 70 of macro 3 stuck at 1
       from the start: a stop in cycle 769 reads 0x8000_0008 with
       mbist_fail 1, a stop in cycle 257 then reads 0x0000_0000, and the
       whole run reads 0xC000_0008.
   * - core reset in mid-run
     - mbist_core_reset in ``+test=core_reset,mbist_core_reset``: core_rst_n
       low from cycle 1,000 of a run. The first read after the reset gives
       0x0000_0000, the run started in the first cycle takes 2,565 cycles
       and reads 0x4000_0000, the list waits and returns its input order with
       LOST, and a 128 x 128 picture then returns as the model.
     - Row mbist_core_reset: core_rst_n low from cycle 1,000 of a run for 12
       cycles. The first read gives 0x0000_0000, the run started in the first
       cycle takes 2,565 cycles and reads 0x4000_0000, the list at (0, 0)
       offered in that cycle is taken after the run, and a picture of 4 CUs
       returns as the model.
   * - cfg reset in mid-run
     - mbist_cfg_reset in ``+test=cfg_reset,cfg_copy_reset,mbist_cfg_reset``:
       cfg_rst_n low in cycle 1,000 of a run. The first read gives
       0x0000_0000, the start in the first cycle is ignored and the run ends
       after its own 2,565 cycles with 0x4000_0000, and the list at (0, 0)
       and a 128 x 128 picture return as the model.
     - Row mbist_cfg_reset: cfg_rst_n low in cycle 1,000 of a run. The first
       read gives 0x0000_0000, the start in the first cycle is ignored and the
       run ends after its own 2,565 cycles with 0x4000_0000, and the list at
       (0, 0) and a picture of 4 CUs return as the model.
   * - mbist_en raised while a CU is scored
     - mbist_during_cu in ``+test=registers,mbist_restart,mbist_abort,mbist_first_cu,mbist_during_cu,mbist_reenable``:
       mbist_en rises 100 cycles after a 16x16 CU is taken, with a second
       list queued. The first read gives 0x4000_0000, the run started in the
       first cycle takes 2,565 cycles and reads 0x4000_0000, both lists
       return their own modes in another order than the model's, and the
       list at (0, 0) and a 128 x 128 picture return as the model.
     - Row mbist_during_cu: mbist_en rises 100 cycles after a 16x16 CU is
       taken, with a second list queued. The first read gives 0x4000_0000,
       the run started in the first cycle takes 2,565 cycles and reads
       0x4000_0000, the queued list returns during the run in another order
       than the model's, and the list at (0, 0) and a picture of 4 CUs
       return as the model.
   * - mbist_en at 0 and back at 1 in mid-run
     - mbist_reenable in the same run: one cycle at 0 in cycle 769 and 50
       cycles from cycle 1,301. The first read gives 0x0000_0000 each time,
       mbist_fail stays 0, the run started in the first cycle takes 2,565
       cycles and reads 0x4000_0000, and the list at (0, 0) is taken at the
       first edge that samples mbist_en at 0.
     - Row mbist_reenable: one cycle at 0 in cycle 769 and 50 cycles from
       cycle 1,301. The first read gives 0x0000_0000 each time, mbist_fail
       stays 0, each run started in the first cycle takes 2,565 cycles and
       reads 0x4000_0000, and the list at (0, 0) offered in that cycle
       returns as the model after it.
