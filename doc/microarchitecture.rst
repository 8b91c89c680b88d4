Microarchitecture
=================

imr_top connects the units below. Every unit runs on core_clk with the
synchronized core reset, except the cfg_clk half of imr_regs. Resets are
synchronous inside the units, so that every flop except the reset
synchronizers' can be a scan flop. Widths and constants come from imr_pkg.

===============  ==============================================================
module           contents
===============  ==============================================================
imr_writer       beat input, bank mapper, store read-modify-write, written flags, CTU completion, line-buffer copy, memory port arbitration
imr_loader       CU wait, availability, store and line-buffer reads, bank rotation, substitution, reference arrays, template RAM writes
imr_flatpred     DC value of each CU, planar prediction of each step
imr_lane         mode decode, window select, two-tap interpolation, difference, Hadamard SATD, cost, own clock gate
imr_sorter       22 entries ordered by (cost, index)
imr_seq          candidate queue, error checks, template RAM halves, rounds and steps, template staging, output register
imr_regs         register file on cfg_clk, configuration and status crossings
imr_memories     the 22 macro wrappers, their test collars and the March C- controller
imr_sram_*       macro wrappers
imr_icg          clock gate wrapper
imr_sync         two-flop synchronizer
imr_rst_sync     reset synchronizer, asserted asynchronously, released in two flops, inactive in test mode
===============  ==============================================================

Memory maps
-----------

Current-CTU store
  Picture sample (x, y) of the current CTU row is at store column
  c = x mod 144 and row r = y - cy. Word w = floor(c / 12) holds columns
  12w to 12w + 11, sample c mod 12 in bits 10 (c mod 12) + 9 down to
  10 (c mod 12). Row r, word w is in bank (w + r) mod 6 at address
  2r + floor(w / 6). A CTU occupies 128 consecutive store columns, and the
  left CTU's last 8 columns lie just below them.

Line buffer
  Row q (0 to 2) holds picture row cy - 3 + q of the CTU row above. Word
  w = floor(x / 6) holds samples 6w to 6w + 5, sample x mod 6 in bits
  10 (x mod 6) + 9 down to 10 (x mod 6). It is in macro 5q + (w mod 5) at
  address floor(w / 5).

Written flags
  One flag for each 4x4 block of the store: written[36 * br + bc] for block
  row br = floor(r / 4) and block column bc = floor(c / 4).

Template RAM
  Block k of a CU (in the order of the function chapter), row t of the
  block, is at word 32 * half + 4k + t for a CU of at most 8 blocks and at
  4k + t for a larger one. Sample column u of the row is in bits 10u + 9
  down to 10u, and bits 63:40 are 0. Rows 2 and 3 of a two-row above block
  hold 0.

Writer
------

The writer tracks the CTU that it fills, wr_ctu_col and wr_ctu_row. A beat
of that CTU is written by reading the four store words that it touches
(one word in each of four rows, so four banks) and writing them back merged.
The written flag of the block is set when its write is done. Once every block
of the CTU that lies inside the picture has been written, the writer copies
store rows 125 to 127 into the line buffer: columns 0 to 119 of this CTU and
columns 120 to 127 of the previous CTU of the row, or all 128 columns for the
last CTU of a row. Line-buffer words split by the ends of the copy range are
written by read-modify-write. The flags of the copied columns are cleared,
and only then does the writer move to the next CTU. After the copy of the
last CTU of the last row it sets wr_ctu_row to 64, past every CTU row of a
picture, and stays there until the next picture start. Every CU of the
finished picture is then behind the writer, and every beat lies outside the
current CTU (REC).

lb_valid, lb_row and lb_front describe the line buffer: for x < lb_front it
holds the bottom rows of CTU row lb_row, and for x >= lb_front those of row
lb_row - 1. lb_valid is 0 after a picture start until the first copy.
lb_row and lb_front move when a copy starts, not when it ends, so a CU that
could read words that the copy is writing waits instead.

The writer owns the store and line-buffer ports. The loader's requests have
priority: in a cycle with ld_store_req (or ld_lb_req) the store (or the line
buffer) serves the loader's read at the addresses given, one address per bank
(store) or per bank of a row, the same in all three rows (line buffer), and
the writer waits. Read data appears on store_rdata and lb_rdata in the next
cycle, for both units.

pic_start_req asks the writer to finish the beats that it holds and any copy,
clear every flag, set lb_valid to 0 and start at CTU (0, 0). The writer
answers with one cycle of pic_start_done. After its reset the writer drops
every beat until the first picture start. A picture start comes from the
loader, for a CU at (0, 0), or from a write of 1 to CONTROL.PIC_START, which
imr_regs passes to the core with the configuration copy (copy_pic_start).
The core holds the taken start as control_start_req until pic_start_done,
and the writer serves it and pic_start_req with one start. The register
write's acknowledge returns once the core has taken the start, and rec_ready
and cand_ready stay low while control_start_req is 1.

Synthesis cannot bound three indices of the writer, and each stays in range
wherever its value is used. The beat's block column (beat_column, which
selects from row_flags) is ctu_base plus x / 4 mod 32, taken modulo 36, and
ctu_base only steps through 0, 32, 28 and so on down to 4, so the column is
at most 35 whenever a beat is loaded. The copy's line counter (copy_line,
which selects from edge_data) is reset and counts 0 to 2. The bank of the
split end word (edge_bank, which selects from lb_rdata) is the bank after
the previous copy's end bank, which counts 0 to 4. make check-index checks
all three in every run of the testbench.

Loader
------

The loader takes a CU from imr_seq by cu_valid and cu_ready, together with
the template RAM half to fill. It waits until

* wr_ctu_col and wr_ctu_row name the CU's CTU (so the previous CTU's copy is
  done), or, for a CU at the top-left corner of its CTU, the CTU just before
  it in the same CTU row, whose flags are then all from that CTU's own beats,
  or, for a CU at x = 0 at the top of a CTU row, any CTU of the row above but
  the first (ctu_above). Such a CU reads only the line buffer at x below 72,
  which the copy of the row's first CTU wrote and which no later copy writes,
  and the writer leaves that CTU only once its copy has ended,
* every written flag of the store blocks that hold available samples it
  reads is set, and
* where it reads the line buffer at x from xa to xb, either lb_row is the
  CTU row above with lb_front > xb, or lb_row is the CU's CTU row with
  lb_front <= xa.

If the writer's CTU is already past the CU's CTU, or the writer leaves the
CU's CTU before ld_ready, the loader answers with one cycle of ld_order_err
instead and the CU is not scored. The compares against the writer's position
are flopped, so the loader sees the writer one cycle late. ld_ready also
waits until every line-buffer read of the CU has been issued. The loader takes
its next CU only after ref_swap and the last template write of the current
one, and ld_tpl_blocks restarts there. A CU at (0, 0) first
runs the picture start handshake.

The loader then reads the samples, substitutes unavailable ones, fills the
shadow reference arrays (shadow_top and shadow_left, sample k in bits
10k + 9 down to 10k, both holding the corner at k = 0, and entries at or
beyond N repeating the substituted end), gives the loaded CU's Wt and Ht on
shadow_wt and shadow_ht, and writes the template RAM.
ld_ready rises and stays high once the shadow arrays are complete and at
least the first two template blocks are written. From then on every further
block is written within four cycles of the one before it, in block order.
ld_tpl_blocks counts the blocks written so far. A cycle with ref_swap copies
the shadow arrays into ref_top and ref_left, which drive the lanes from
flops. ld_ready falls in that cycle, and the loader may then take its next
CU.

Four indices of the loader are also beyond what synthesis can bound. The
substituted ends are read from the even entries of the shadow arrays
(top_even and left_even, 37 entries each) at half the last available
sample, top_last_q or left_last_q. Neither is beyond Wt + Ht, 72 at 32x32,
so the index is at most 36. Only size code 3 would give more, and imr_seq
returns such a CU in input order without giving it to the loader. The
column offset of a left column in the captured store row (left_off_q, which
selects from srot_tail) and the word group of a template row (sel_group,
which selects from tbuf) are a block column modulo 3 or a rotation of it.
Both are set for every CU before its first store read, and before the first
CU after a reset no store read or template write uses them. make
check-index checks all four in every run of the testbench.

Sequencer
---------

imr_seq holds up to two candidate lists in a queue. It checks the head CU
(GEOM and LOST, and MODE for any mode above 66) and then gives it to the
loader, or passes it on for input order. A CU with GEOM or LOST also sets
ORDER when its CTU is behind the writer's, by the loader's compare, and LOST
applies to a CU at (0, 0) that starts no picture. It chooses the template RAM half,
giving a CU of more than 8 blocks both halves and only once the RAM is idle.

A CU is scored once ld_ready and dc_ready are both 1, the lanes are free and
the sorter holds no result that the output register has not taken. Scoring
runs ceil(22 / LANES) rounds. In round r, lane l scores candidate
r * LANES + l, when that is below 22 (lane_active). rnd_start is one cycle,
with lane_mode and lane_active valid, before the round's first step, and
they stay unchanged until the round's last step.

A round presents every scored block of the CU, one step a cycle, four steps a
block, with no gap between steps, blocks, rounds or CUs. In each step,
step_bx and step_by give the block's origin in the extended block, step_s
the step (0 to 3), step_half marks a two-row above block, step_tpl the
block's 16 template samples (row t, column u in bits 10 (4t + u) + 9 down to
10 (4t + u)), step_first the first step of the round and step_last its last
step. cu_wt and cu_ht give Wt and Ht of the CU being scored, valid from its
ref_swap to its last step.

ref_swap is given so that every step of the previous CU reads the old arrays
and every step of the new CU the new ones. The lanes and imr_flatpred read
ref_top and ref_left REF_STAGE cycles after a step is presented.

Each lane answers with one cycle of cost_valid, LANE_LATENCY cycles after
its round's last step. imr_seq hands the costs of a round to the sorter with
the candidates' indices and modes.

Lanes and flat prediction
-------------------------

A lane whose mode is 34 to 66 scores a block by rows: step s predicts row
j = step_by + s at columns i = step_bx to step_bx + 3. Any other mode
(planar, DC and 2 to 33) scores by columns: step s predicts column
i = step_bx + s at rows j = step_by to step_by + 3. The four samples of a step
then share one index and one fraction, and read five neighbouring reference
samples. A lane with a mode above 66 reports COST_MAX.

imr_flatpred computes the DC value from the shadow arrays and shadow_wt and
shadow_ht after ld_ready (dc_ready), takes it over at ref_swap, and presents for each step the planar
prediction of the step's column (flat_planar, row j - step_by in bits
10 (j - step_by) + 9 down to 10 (j - step_by)) and the DC value, at the lane
stage that uses them.

Sorter
------

clear empties the sorter at the start of a CU. Each insertion is
(cost, index, mode), and up to LANES insertions may arrive in one cycle, at
least eight cycles apart. Ties in cost keep the lower index first.
load_order fills the sorter with the 22 modes in input order instead. done
rises when 22 entries are held, and take empties the sorter, with modes in
sorted order, the first in bits 6:0.

Memories
--------

imr_memories holds the 22 macros, each behind a wrapper and a test collar.
It takes mbist_en as imr_top samples it, and in release 3.0 imr_top samples
the pin with two flops at every edge, mbist_traffic for traffic_en and
mbist_memories for the collars and the controller, so the ports and the
memories change at the same edge. While mbist_en is 0, the functional ports
reach the macros unchanged. While it is 1, the collars connect the macros to the March C- controller, which
runs all 22 at once, each over its own depth, and compares each read with a
flopped copy of the macro's output, one cycle after the read data appears.
Each collar keeps a fail flag, cleared at the start of a run.
