Partition interface
===================

``gharial_part`` is the hardened partition, one for each readout chip. Its ports are the
project's own and connect only to the top, ``gharial_mas``. Everything here is on ``clk``.

Parameters
----------

==========  =======  ==========================================================
name        default  meaning
==========  =======  ==========================================================
LANES       15       multiply-accumulate lanes, 6 to 22
P           derived  ceil(45 / LANES), cycles a slot
PIX_W       derived  ceil(80 / P), bits of the pixel bus
==========  =======  ==========================================================

The top instantiates the partition without overriding LANES, so the value is set once,
in ``gharial_part``.

Ports
-----

================================  ===  ======  ========================================================
port                              dir  width   function
================================  ===  ======  ========================================================
clk                               in   1       core clock
rst_n                             in   1       synchronous reset, active low, from the top's reset pipeline
scan_en, test_mode                in   1       scan shift enable, test mode (clock gates open)
scan_in / scan_out                in   16      scan chains, stitched in layout
                                  out
link_tdata/tvalid/tlast/tuser     in           link, as at the top (from the top's link pipeline)
link_tready                       out  1
seam_first_i / seam_first_o       in   64      seam words, first side (local column 0)
                                  out
seam_last_i / seam_last_o         in   64      seam words, last side (local column 127)
                                  out
seam_vert_i / seam_vert_o         in   64      seam words across the horizontal gap
                                  out
pix_data_o                        out  PIX_W   corrected pixel, PIX_W bits a cycle
pix_valid_o                       out  1       first cycle of a pixel
lock_stall_o                      out  1       stall request, registered
lock_freeze_i                     in   1       freeze, from the top's freeze register
lock_row0_ready_o                 out  1       next frame's row 0 can be decided, registered
lock_row0_step_o                  out  15      with row0_ready: frame numbers from the expected
                                               frame to the oldest packet's, registered
lock_fill_i                       in   1       all eight row0_ready, from the top
lock_step_i                       in   15      smallest of the eight row0_step, with lock_fill_i,
                                               from the top
lock_run_i                        in   1       run tag of the word on link_tdata, from the top's
                                               link pipeline
cfg_sel_i                         in   1       this partition is addressed
cfg_we_i                          in   2       write strobe for bits 15:0 and 31:16
cfg_re_i                          in   1       read strobe
cfg_addr_i                        in   7       word address
cfg_wdata_i                       in   32
cfg_rdata_o                       out  32      read data, valid two cycles after cfg_re_i
strap_first_seam_i                in   1       first side is a seam (1) or a module edge (0)
strap_last_seam_i                 in   1       last side is a seam (1) or a module edge (0)
================================  ===  ======  ========================================================

Seam words
----------

A seam word is a pixel word in bits 59:0 with even parity in bits 63:60: bit 60 covers
bits 14:0, bit 61 bits 29:15, bit 62 bits 44:30 and bit 63 bits 59:45. The receiver
checks the parity of every word that it uses and counts a mismatch in ERR_SEAM; the word
is used as received.

The top connects ``seam_last_o`` of one chip to ``seam_last_i`` of the chip that faces its
last side, and likewise for the first side and the vertical seam, through exactly one
register for each direction. That register is frozen with the partitions. A word that the
sender drives on its output port in cycle t is on the receiver's input port in cycle t+1.
Every partition drives and samples its seam ports at the same points of its schedule, so
facing seams and seams that cross the floorplan behave alike. An input of a module-edge
side is tied to zero by the top and is not used.

Seam traffic in a pass of center row y:

* first side: the sender's column 0 in rows y-1, y and y+1, three words;
* last side: the sender's column 127 in rows y-1, y and y+1, three words;
* vertical, in the gap pass only: the sender's row 63, one word for each column, for the
  receiver's row 64.

In the gap pass the row y+1 word of the first and last sides is the word that the sender
received on its vertical seam (its vertical neighbor's row 63), so a corner pixel reaches
the diagonal chip in two hops. The gap pass starts with a lead-in long enough for that.

Pixel bus
---------

The partition emits one corrected pixel for each of the 128 columns of each pass except the
fill pass, in column order, passes in row order. A pixel takes P consecutive cycles:
``pix_valid_o`` is high in the first, and cycle m carries pixel bits
``PIX_W m + PIX_W - 1 : PIX_W m``, LSB first (bits past 79 are 0). All eight partitions
emit in the same cycles, so the top takes the slot's pixels of all chips together. The top
registers the bus once, frozen with the partitions, before the gap splitter. A frame is
always 64 passes with output (rows 0 to 63), missing rows included, so the top counts
columns and rows from reset.

Lockstep
--------

``lock_stall_o`` is registered. The top ORs the eight requests and the gap splitter's
request into one register, and a second register drives ``lock_freeze_i`` of every
partition with equal latency. ``lock_freeze_i`` goes straight to the enables of the
partition's clock gates and SRAM enables. A request that the partition registers at edge n
reaches the OR register at edge n+1 and stops the pipeline from edge n+3, so the partition
raises it early enough that two more advances are safe.

At the start of the gap pass every partition samples ``lock_fill_i`` at the same point of its
schedule. When it is high, every partition fills the next frame's row 0 into its line buffers
during the gap pass, and the next frame starts with pass 1. When it is low, every partition
waits after the gap pass and starts a separate fill pass once ``lock_fill_i`` is high.

``lock_row0_ready_o`` is high when the partition can decide the next frame's first row, that
is when the oldest good packet that it holds belongs to the expected frame or to a newer one
(normally it is the expected frame's row 0). The expected frame is the one after the current
frame, and after reset, before any frame has been taken, any packet's frame.
``lock_row0_step_o`` gives with it the chip's step, (g - f - 1) mod 65536 for a packet of
frame g after frame f, 0 to 32767, and 0 before any frame has been taken. Its value is
meaningless while ``lock_row0_ready_o`` is low. The partition looks for such a packet from
the last cycles of the pass of center row 62 on, through a gap pass that does not fill and in
the wait, and after reset. In every other pass the output stays low. A cycle in which
``lock_freeze_i`` is low is called an advancing cycle here. The output rises in the later of
two cycles:

===================================  ==========================================================
bound                                cycle
===================================  ==========================================================
arrival of the packet                the sixth cycle after the one in which its CRC word is
                                     taken
end of the pass of center row 62     the cycle after the 19th advancing cycle before the last
                                     pixel of row 62, counting the cycle in which
                                     ``pix_valid_o`` starts that pixel as the first
===================================  ==========================================================

The second bound applies only where a frame precedes the packet. A late packet that is held
ahead of it is dropped first, and the output then rises later. Once it has risen,
``lock_row0_ready_o`` and its oldest packet do not change until the row is taken.

The top registers the eight ``lock_row0_ready_o`` and ``lock_row0_step_o``, forms the AND of
the readies and the smallest of the steps in a second register, and drives them to
``lock_fill_i`` and ``lock_step_i`` of every partition through a third, with equal latency.
The partition registers both inputs once more on ``clk``, which the freeze does not stop.
The first advancing edge at which the partition can take the row is therefore the fifth
after the one at which the last ``lock_row0_ready_o`` rises. At the take the expected frame becomes
f + 1 plus the registered ``lock_step_i`` (the packet's own frame for the first frame), and
``lock_row0_ready_o`` falls. The module therefore steps by the smallest of the eight chips'
steps in one decision, whatever its size (interface specification, section Row handling).
A partition whose oldest packet is newer than that frame, or of that frame but a later row,
processes row 0 as missing.

``lock_run_i`` is sampled with every word that ``link_tready`` takes. The top's link pipeline
carries it beside each word from the port, high when the word was taken at the top's port
after the edge at which the first ``frame_sync`` pulse that the top takes was sampled. A
header whose tag is low starts no packet: the packet is dropped whole, without counting.

Row wait
--------

While the partition waits for a row (interface specification, section Row timeout), it
holds ``lock_stall_o`` high from cycle 1 of the wait, so cycle 0 is the cycle before the
output rises. A ROW_TIMEOUT write strobed on the configuration bus in cycle w of the wait
comes into force in cycle w + 2. A row that times out at the end of cycle n leaves
``lock_stall_o`` high in cycles 1 to n + 1, and the output is low from cycle n + 2 until the
next wait. With ROW_TIMEOUT unchanged at T it is therefore high for exactly T + 1 cycles. For
T = 300:

=================================  =====================================  ================
write strobed in cycle w           outcome                                high cycles
=================================  =====================================  ================
none                               timeout at the end of cycle 300        301
0 < V <= w + 2, w <= 298           timeout at the end of cycle w + 2      w + 3
V > w + 2, w <= 298                timeout at the end of cycle V, unless  V + 1
                                   the row arrives first
V = 0, w <= 298                    no timeout                             until the row
                                                                          arrives
any V, w >= 299                    timeout at the end of cycle 300        301
=================================  =====================================  ================

These lengths hold while no late packet is at the head. A partition that pops one drops its
request in two of every four cycles (the design plan, section Lockstep and freeze).

Configuration bus
-----------------

A strobe lasts one cycle. A write is registered at the end of its strobe cycle and takes
effect at the next edge, because the bus arrives from the far side of the top. Read data
appears on ``cfg_rdata_o`` two cycles after ``cfg_re_i`` and holds until the next read; a
read sees every write strobed at least one cycle before it. A coefficient is sampled by the lanes within the P
cycles after its pixel starts. The bus is
never frozen. The addresses and fields are the partition registers of the interface
specification.
