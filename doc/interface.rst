=========
Interface
=========

1 Top ports
===========

The bridge (stash_bridge) has the ports listed below. A per-slice field of
width W for slice s is bits [W*s +: W]. The budget is the part of the clock
period that is spent outside the bridge, as input or output delay. The test pin
budgets are given in Constraints and port budgets.

==================  ===  ========  ========  ======  ==========================================
Port                Dir  Width     Clock     Budget  Meaning
==================  ===  ========  ========  ======  ==========================================
clk                 in   1                           main clock, 1.5 GHz
ring_clk            in   1                           ring clock, 200 MHz
scan_clk            in   1                           scan clock, 100 MHz
rst_n               in   1         async             main reset, active low
ring_rst_n          in   1         async             ring reset, active low
link_valid          in   1         clk       300 ps  a beat is offered
link_addr           in   46        clk       300 ps  line address of the beat
link_data           in   256       clk       300 ps  beat data
link_ready          out  1         clk       300 ps  the bridge takes a beat (registered)
slice_valid         out  32        clk       330 ps  a beat for the slice
slice_last          out  32        clk       330 ps  the beat is beat 1 of its line
slice_alloc         out  32        clk       330 ps  the line may allocate (0 is
                                                     non-allocating)
slice_tag           out  32 x 5    clk       330 ps  tag of the line
slice_way_mask      out  32 x 16   clk       330 ps  ways the line may fill
slice_addr          out  32 x 46   clk       330 ps  line address
slice_data          out  32 x 256  clk       330 ps  beat data
slice_credit_valid  in   32        clk       330 ps  a credit is returned
slice_credit_tag    in   32 x 5    clk       330 ps  tag of the credited line
slice_occupancy     in   32 x 6    clk       330 ps  occupancy of the reserved ways, each cycle
ring_in_valid       in   1         ring_clk  2.0 ns  a ring word is offered
ring_in_ready       out  1         ring_clk  2.0 ns  the station takes a word (registered)
ring_in_data        in   32        ring_clk  2.0 ns  ring word
ring_out_valid      out  1         ring_clk  2.0 ns  a ring word is sent (registered)
ring_out_ready      in   1         ring_clk  2.0 ns  the next station takes the word
ring_out_data       out  32        ring_clk  2.0 ns  ring word (registered)
test_mode           in   1         static            selects scan_clk at both clock roots
scan_en             in   1         static            scan shift (1) or capture (0)
mbist_mode          in   1         static            MBIST mode
mbist_start         in   1         async             a rising edge starts the March
mbist_done          out  1         clk               the March has finished (registered)
mbist_fail          out  1         clk               a compare failed, valid with mbist_done
                                                     (registered)
scan_in             in   136       scan_clk          chain inputs
scan_out            out  136       scan_clk          chain outputs
==================  ===  ========  ========  ======  ==========================================

scan_in[7:0] and scan_out[7:0] are the chains of the top, and bits 8+16p+i are
chain i of partition p.

Every figure holds at the rated clocks (clk 1.5 GHz, ring_clk 200 MHz) at any
phase between them. Other frequencies are not specified.

2 Partition ports
=================

The partition (stash_partition) has the spine-edge ports below. Its outer
edge carries the slice write and credit ports of its four local slices, with
the names of the top ports and four slices wide (slice_data[1023:0], for
example). All partition outputs come straight from registers, and all inputs
except clk, scan_en, test_mode, mbist_mode and scan_in go straight into
registers. The budgets are given in Constraints and port budgets.

============  ===  =====  ============================================
Port          Dir  Width  Meaning
============  ===  =====  ============================================
clk           in   1      clock, from clk_main
rst           in   1      reset, active high, from the stations
bus_valid     in   1      a beat for this partition
bus_slice     in   2      local slice of the beat
bus_last      in   1      the beat is beat 1 of its line
bus_addr      in   46     line address
bus_data      in   256    beat data
cfg_way_mask  in   16     way mask in force
throttle      in   4      occupancy over threshold, per local slice
queue_credit  out  4      one pulse per beat read from a slice queue
bist_valid    in   1      a BIST command for this partition
bist_write    in   1      write (1) or read and compare (0)
bist_addr     in   6      row address
bist_value    in   1      background bit
bist_last     in   1      last command of the March
bist_done     out  1      the engine has finished, held until its next
                          command
bist_fail     out  1      sticky compare fail
scan_in       in   16     chain inputs
scan_out      out  16     chain outputs
scan_en       in   1      scan shift enable
test_mode     in   1      test mode
mbist_mode    in   1      MBIST mode
============  ===  =====  ============================================

Local slice k of partition p is global slice 4p+k.

3 Link
======

A beat is transferred in a cycle in which link_valid and link_ready are both 1.
link_ready is a register. It is 0 during main reset, from the third clk edge
after rst_n falls, until the configuration is valid after a main reset
(cfg_valid), while mbist_mode is 1, and when the skid buffer cannot take two
more beats.

The link carries no beat marker. Two consecutive transfers form a line, low
half first, and any number of idle cycles may separate them. A beat counter,
cleared by main reset, tells the two beats apart. The bridge sends beat 1 with
the address and slice of beat 0, whatever its own link_addr. If its link_addr
differs, the sticky bit pair_error is set in STATUS until the next main reset.

Bit i of the slice number (i = 0 to 4) is the XOR of link_addr[5j+i] over all
j with 5j+i <= 45. Dispatch keeps 64 free rows per slice queue. A beat for a
slice without a free row waits at the head of the ingress and stops the link
for all slices until a row is freed.

4 Slice ports
=============

A line leaves on its slice port as two beats on consecutive cycles, beat 0
(low half, slice_last 0) and then beat 1 (high half, slice_last 1). slice_tag,
slice_addr, slice_alloc and slice_way_mask are the same on both beats. Outside
a main reset these fields change only with beat 0 of a line and hold between
lines, and a main reset sets slice_alloc, slice_tag and slice_way_mask to 0
once no line is open on the port. A line whose beat 0 has left always sends
beat 1 in the next cycle, also when the reset reaches the partition between
them.
Lines on one port are not interleaved, and a port carries at most one line
every two cycles. The port has no ready signal, and the slice must take each
beat.

The line at the head of a slice queue issues when both its beats are in the
partition, no outstanding line has its address, a tracker entry is free, and the
partition is not in rst, quiet time or MBIST mode. Issue takes the lowest free
tag. Each tracker entry is one credit. After reset a partition holds N credits
per slice (N is SB_TRACKER_ENTRIES, at most 24), and slices send no initial
credits. The slice returns the tag of each line on slice_credit_tag, in any
order, from the cycle after the last beat of the line to 200 cycles after it.
This credit latency bound sets the quiet time Q (Specification, section 6). A
tag is outstanding from three cycles before the first beat of its line is on
the slice pins until its credit is registered. A credit frees the entry with
its tag, and a credit whose tag is not outstanding is ignored.

slice_alloc is 0 when the occupancy of the slice is greater than THRESHOLD.
The throttle flag and the way mask are sampled when beat 0 enters the output
register and held for beat 1. The occupancy on the pins in cycle t decides
slice_alloc for a line whose first beat reaches the pins in cycle t+4. Lines
that were queued before the occupancy rose therefore also leave
non-allocating.

5 Ordering
==========

The outcome wherever requests meet on one address or resource is given in
the next table. The ordering and reset rules are model-checked as described in
Protocol models.

=======================================  ==================================================
Case                                     Outcome
=======================================  ==================================================
two lines to one address                 They go to one slice. The later line waits at the
                                         head of the queue until the credit of the earlier
                                         line is registered, and then issues. The address
                                         compare also sees the entry allocated in the same
                                         cycle.
lines to one slice                       They leave in link order. A line waiting on an
                                         address match holds back all later lines to that
                                         slice.
lines to different slices                The order between slice ports is free.
credit and issue in one cycle            The freed entry counts in that issue decision and
                                         may be allocated again at once.
beat sent and queue credit in one cycle  The free-row counter of the slice is unchanged.
occupancy at the threshold               The line allocates. One step above it, the line is
                                         non-allocating.
configuration write during traffic       Every line carries one complete way mask and one
                                         throttle decision. A line whose first beat reaches
                                         the slice pins 12 ring_clk cycles (60 ns) or more
                                         after the response of the write is first valid on
                                         ring_out carries the new value. Earlier lines carry
                                         the old or the new value. The way mask and the
                                         throttle decision of one line can come from
                                         different updates.
ring write during a pending update       The later value is sent when the update completes,
                                         and a value in between may not take effect at all.
                                         The clk side ends with the values in the ring
                                         registers.
ring read after a write                  The response carries the ring register, which may
                                         not yet be in force at clk.
=======================================  ==================================================

6 Configuration ring
====================

The ring station is a valid and ready stage on ring_clk with a 2-entry
buffer. ring_in_ready is a register. ring_out_valid and ring_out_data are
registers and hold until ring_out_ready is 1. Every accepted word gives one
word on ring_out, in order, and the station can pass one word per cycle. With
ring_out_ready at 0 the station holds two words, one of them on ring_out. The
ring word has the fields below.

=======  =====  ==================================================
Bits     Field  Meaning
=======  =====  ==================================================
[31:30]  kind   01 write, 10 read, 11 response, 00 none
[29:24]  hop    stations still to pass before the target
[23:16]  reg    register number
[15:0]   data   write data, or the register value in a response
=======  =====  ==================================================

A write or read with hop 0 is consumed, and a response (kind 11, same hop and
reg) is sent in its place with the register value after the access. A request
with another hop value is forwarded with hop reduced by one. Responses and kind
00 words are forwarded unchanged. The registers are listed below.

====  =========  ======  ======  ==============  ==================================
Reg   Name       Bits    Reset   Access          Meaning
====  =========  ======  ======  ==============  ==================================
0x00  WAY_MASK   [15:0]  0xF000  read and write  ways that stashed lines may fill
0x01  THRESHOLD  [5:0]   32      read and write  occupancy above which lines are
                                                 non-allocating
0x02  STATUS     [3:0]   0       read only       [0] pair_error, [1] cfg_valid, [2]
                                                 mbist_done, [3] mbist_fail
0x03  ID         [15:0]  0x5B01  read only       design identifier
====  =========  ======  ======  ==============  ==================================

Writes to read-only or unmapped registers are ignored, and reads of unmapped
registers return 0. The STATUS bits come from the clk domain through
synchronizers one by one. A read within two ring_clk cycles of a change can
show the old value of any bit.

WAY_MASK and THRESHOLD reach the clk domain through a 4-phase handshake with
req and ack synchronized both ways. The ring side loads both registers into
holding flops, which a ring reset does not change, and raises req. It does this
only when req and the synchronized ack are both 0, and only when the registers
have changed since the last load, after a ring reset, or while the synchronized
cfg_valid is 0. The clk side captures the holding flops when the synchronized
req rises, sets cfg_valid and raises ack, and drops ack when req falls. The
ring side drops req when it sees ack.

7 Resets
========

The effect of each reset inside the bridge is given in Specification, section
6. At the ports each reset has the outcome below, alone and during traffic.

A main reset sets link_ready and all slice_valid bits to 0. Edges are counted
here from the pin, and the first clk edge after rst_n falls is the first at
which it is low. link_ready is 0 from the third edge, so a beat can still be
taken at the first three. Such beats and the lines accepted and not yet sent
are lost, including a beat 0 whose beat 1 had not arrived. The reset acts in a
partition from the sixth edge (rows 0 and 1) or the seventh (rows 2 and 3). A
line whose first beat has left by then still sends its second beat in the next
cycle, and a line that leaves within 10 cycles of rst_n falling carries the way
mask and slice_alloc in force before the reset. Slice credits are dropped and
slice_valid stays 0 until the quiet time ends. The first line can reach the
slice pins 271 cycles (rows 0 and 1) or 272 cycles (rows 2 and 3) after the
first clk edge at which rst_n is high. A line can issue in the first cycle
after the quiet time, and a credit registered in that cycle counts. STATUS
reads pair_error 0, and cfg_valid 0 until the ring station has sent its
registers again. link_ready then rises, and the first beat accepted is beat 0
of a line and carries the way mask held in the ring registers.

A ring reset is counted from the pin in the same way. The station can still
take a word at the first three ring_clk edges after ring_rst_n falls, and
ring_in_ready is 0 from the third edge until the third edge after ring_rst_n
rises. A word taken at an edge at which ring_rst_n is low is lost, as are the
words held in the station when it falls (two at most), unless the word leaves
on ring_out first: a held word by the third edge after the fall, and a taken
word by the second edge after it was taken. A write in a lost word is undone
by the defaults. A word taken at an edge at which ring_rst_n is high, which
for the shortest pulses can be the third edge after the fall, is handled as
usual, and a write in it takes effect at clk with or after the defaults.
Apart from such words, ring_out_valid is 0 until the station takes a word
again. Traffic continues with the configuration in force until the defaults
arrive through the handshake. Lines whose first beat reaches the slice pins 12
ring_clk cycles or more after ring_rst_n rises carry WAY_MASK 0xF000 and
THRESHOLD 32, unless a later write takes effect. An update under way completes
from the holding flops, which the ring reset leaves unchanged, and the clk side
cannot load a mixed way mask.

When both resets are asserted together, each acts as it does alone, and
link_ready rises after the defaults have reached the clk side.


8 MBIST and scan
================

While mbist_mode is 1, link_ready and all slice_valid bits are 0 and issue is
frozen. mbist_start is synchronized to clk_main, and a rising edge while
mbist_mode is 1 starts the March (Specification, section 8). mbist_start must
be high for at least 2 clk periods, and must not rise again before
mbist_done. mbist_done stays 1 until the next start or a main
reset, which also stops a March. The queues hold March data afterwards, so
MBIST runs on an idle bridge and is followed by a main reset. Without a March,
mbist_mode may be raised and lowered on an idle bridge, and traffic resumes
without a main reset.

In shift mode (test_mode 1, scan_en 1) both clock roots run on scan_clk and
the SRAM enables are held low. Capture uses test_mode 1 and scan_en 0. scan_out
is tied low in the RTL until the chains are stitched after placement.

9 Integration rules
===================

The bridge relies on the following rules at its boundary. The bridge is idle
when every accepted line has left on its slice port. Credits may still return.

- The stash ports of the slices and the link sender of the flit layer are
  reset by the same rst_n as the bridge. After a main reset the sender starts
  with the low half of a line.
- Every slice accepts N outstanding lines (at most 24) without back-pressure,
  sends no initial credit and meets the credit latency bound of section 4.
- The ring neighbours use ring_in_ready and ring_out_ready as the handshake of
  a valid and ready interface.
- test_mode and mbist_mode change only while the bridge is idle, and test_mode
  only while both resets are asserted, because the clock muxes are not
  glitch-free.
