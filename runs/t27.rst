==========================================
t27: budget bound on the spine inputs
==========================================

The top of run t26 with four changes: the flow's constraints bound clock to
output and wire into the partitions' spine-edge pins to 310 ps, the clock
balance adds and removes its cells at the start of each chain and balances
the ring tree as well, the flat stage also takes hold buffers off input
paths, and the asynchronous inputs count from the pin in shift mode too. The
top was synthesized, laid out and repaired again (16 min from the clock
tree).

Flat timing with the partition of run p17 (``make -f tools/checks.mk
flat-timing``) and the delay terms (flat-breakdown) at SS:

============  ======  =========  =====  =====  =========  ====  ====  =======
Group         Budget  Outside    Clock  Clk-Q  Repeaters  Hold  Port  Capture
============  ======  =========  =====  =====  =========  ====  ====  =======
bus_data      333     297.1      6.4    91.9   182.7      0     0     (in)
cfg_way_mask  333     296.5      4.1    97.1   167.1      0     0     (in)
spine ctrl    333     282.0      10.1   62.8   186.1      0     0     (in)
spine out     333     191.5      (in)   (in)   171.1      0     0     2.5
slice out     390     417.6      (in)   (in)   0          80.9  28.9  307.2
credit in     390     428.5      --     --     0          74.7  18.9  (in)
============  ======  =========  =====  =====  =========  ====  ====  =======

::

  FLAT FAIL func SS: setup wns -48.2 tns -8669.3, hold wns 12.5
    outer_out  out  390  417.6  304.8  -21.7  400  OVER
    outer_in   in   390  428.5  291.2  -48.2  192  OVER
  FLAT FAIL func FF: setup wns 37.8, hold wns -7.1

The spine-edge groups now meet their budgets with 36 to 51 ps to spare: the
bound made the repair shorten the chains from six repeaters to four. The
rows ended -3.4 to +6.0 ps (SS) and -7.4 to +3.5 ps (FF) from the top's
registers, but those registers arrived 754 ps (SS) and 484 ps (FF) after the
clock pin: the register tree on its own arm, and the rows' chains that match
it, nearly doubled the part of the clock path that the partitions and the
top's port reference do not share. The 5% derate on that part asks the
outer-edge ports for about 48 ps of hold at FF, so the top kept 75 to 81 ps
of hold cells at SS on them, and the credit inputs missed setup by 48.2 ps.
A mean arrival matched at both corners costs more insertion than it saves
here, because the partition's own tree (1.6 times from FF to SS), the trunk
(1.4) and the top's register tree (1.7) scale differently.

The next layout puts the register tree back on the multiplexer (run t28).
