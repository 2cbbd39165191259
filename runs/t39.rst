=======================================================================
t39 to t41: The top on the clock-gated partition
=======================================================================

Runs
====

The top was laid out from synthesis to its last stage on the views of the
clock-gated partition of run p20 (``make -f flow/stash_bridge/top.mk synth
floorplan-top place cts grt route finish top-eco top-eco-signoff
top-flat``, about 35 minutes), and its last stages were then run again with
the changes below. Two more tops were laid out on partitions with a
shallower tree (run p21). Each was read by the last stage's own flat
readings (VT before and after) and the first and last by the sign-off
command's slack and electrical stages and by flat timing.

==========  ==================================  =========  ==========  ============  =======
Run         Change                              Flat       Credit in,  Slice out,    Hold
                                                setup      outside     outside       cells
==========  ==================================  =========  ==========  ============  =======
r05         release 1.3                         +16.4 ps   386.4 ps    380.4 ps      3,148
t39         none (flow of release 1.3)          +10.5 ps   403.9 ps    381.7 ps      4,995
t40         hold buffer at the port kept        +6.8 ps    404.7 ps    398.1 ps      8,370
t40a        t40, port buffers made SLVT         +4.4 ps    402.8 ps    386.9 ps      n/a
t41         t39 with hold buffers off credit    see r06
            inputs over budget, port buffers
            put back where none is left
p21 top     partition tree in LVT with BUFx24   -0.9 ps    397.9 ps    406.1 ps      n/a
p21 top     partition tree in SLVT              +4.0 ps    414.5 ps    396.8 ps      n/a
==========  ==================================  =========  ==========  ============  =======

Findings
========

t39 passed the sign-off command's slack stage at +9.364 ps setup and
+0.526 ps hold, but its electrical stage failed: the flat step had taken
every hold buffer off 41 slice outputs (slice_addr[1152] and 40 more),
whose ports then met the partition's pins with no buffer between
(port_buffers). Flat timing failed in func and mbist at SS on the credit
inputs, 403.9 ps outside the partition against 390, although the boundary
path itself kept 11.0 ps of setup.

The credit inputs that stay over their budget carry only an SLVT input
buffer and the wire to the partition, with 13 to 21 ps of flat hold left.
Their outside part counts from the partition's reference register at its
early arrival, and their input delay from the top's reference register at
its late arrival; both are now registers behind clock gates, about 70 ps
later in the tree than in release 1.3. A shallower partition tree did not
reduce the overage on the tops laid out on it, so the tree depth alone does
not explain it; the cause is not settled.

Keeping the port-side hold buffer (t40) left 8,370 hold cells and slower
outputs; t41 keeps the flow of release 1.3 and puts an SLVT BUFx2 back at
each port whose whole chain came off, and takes hold buffers off credit
inputs over their budget while flat hold keeps 3 ps. Of 37 credit inputs
over their budget in t41's flat step, 2 came within it that way; the rest
had no hold buffer left.
