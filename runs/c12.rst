=========================================
c12: delay terms of the boundary paths
=========================================

Flat timing of release 1.0 (run r01) meets every slack but spends more of
the period outside the partition than its port budgets allow. This run
splits the worst path of each port group into its delay terms, so that each
fix names the term that it removes. It reads the layouts of run r01 (commit
4a00842) with the sign-off command's extraction of both levels, in the func
mode at SS and FF, with flow/scripts/flat_breakdown.tcl (make target
flat-breakdown), and the register clock arrivals with
flow/scripts/clock_arrivals.tcl.

Terms
=====

The path of each group is the one that spends the most outside the
partition, as the budget check takes it, so that the outside column equals
flat timing's figure. For an input, clock is the launching register's clock
arrival against the partition's reference register, and capture is the part
inside after the last cell (setup and the capture clock). For an output,
clock is the partition register's own arrival (inside), and capture is the
output delay or setup against the reference (outside). The credit inputs
start at a port, so their clock column holds the input delay with its
reference. Times are in ps.

At SS:

============  ====  =======  =====  ======  =========  ====  ====  ====  =======  ======
Group         Dir   Outside  Clock  Clk-Q   Repeaters  Hold  Port  Wire  Capture  Inside
============  ====  =======  =====  ======  =========  ====  ====  ====  =======  ======
bus_data      in    434.4    20.2   94.8    288.4      0     0     31.0  94.2     201.5
cfg_way_mask  in    407.6    -4.2   109.3   280.3      0     0     22.3  97.5     212.8
spine ctrl    in    349.1    44.1   94.3    188.2      0     0     22.6  99.5     182.2
spine out     out   276.1    78.2   (in)    252.9      0     0     27.7  -4.5     271.2
slice out     out   406.9    69.9   (in)    0          75.9  29.0  4.3   297.7    206.8
credit in     in    402.6    316.2  --      0          52.5  33.6  0.3   93.8     215.8
============  ====  =======  =====  ======  =========  ====  ====  ====  =======  ======

At FF:

============  ====  =======  =====  ======  =========  ====  ====  ====  =======  ======
Group         Dir   Outside  Clock  Clk-Q   Repeaters  Hold  Port  Wire  Capture  Inside
============  ====  =======  =====  ======  =========  ====  ====  ====  =======  ======
bus_data      in    247.7    50.1   43.3    130.2      0     0     24.1  52.6     111.2
cfg_way_mask  in    242.5    49.0   36.6    104.2      0     0     52.8  46.5     99.7
spine ctrl    in    204.7    49.7   43.3    85.5       0     0     26.3  55.9     119.3
spine out     out   133.5    42.9   (in)    92.4       0     0     22.0  19.0     118.8
slice out     out   378.2    45.9   (in)    0          0     28.6  10.6  339.0    116.2
credit in     in    384.3    363.9  --      0          0     19.8  0.6   54.2     114.0
============  ====  =======  =====  ======  =========  ====  ====  ====  =======  ======

The worst bus_data path runs from u_station_0 at y = 177.7 um through an
inverter and seven buffers (load_slew and rebuffer cells of 33 to 43 ps each,
three of them stacked at y = 354 um) to partition 3's pin at the far end of
row 1:

::

  launch u_station_0.bus_data_out[187]$_DFF_P_/QN    638.2
  rebuffer14191 ... load_slew25863  (y 177.7 to 310.0)  +162.7
  rebuffer14190, 14196, 14188       (y 354.0)          +115.5
  u_partition_3/input190/A                             957.5

Cause
=====

- Spine-edge inputs: the repeaters are the term, 188 to 288 ps at SS, two
  thirds of the outside part. One station register drives four partitions
  over about 177 um each way along the spine, and the repair builds chains of
  small buffers on these nets with five and more loads. The wire itself
  costs 22 to 31 ps. The part inside the partition (182 to 213 ps) is within
  its budget, so the partition's input registers stay where they are.
- Slice outputs and credit inputs: the hold cells at the top (75.9 and
  52.5 ps) are the term above the budget. Without them both groups stand at
  331 and 350 ps against 390 ps.
- Clock: the top's registers launch 20 to 44 ps (SS) and 43 to 50 ps (FF)
  after the partition's reference register, and the rows differ among
  themselves, as the arrival table below shows. This term is on every spine
  input and is the reason for the hold cells.

Register clock arrivals, nominal, as the mean of each group's registers,
against the mean of the top's registers:

=============  =========  ========  =========  ========
Group          SS mean    SS from   FF mean    FF from
=============  =========  ========  =========  ========
top registers  514.0      0.0       319.9      0.0
row 0 (0, 1)   481.2      -32.8     279.0      -41.0
row 1 (2, 3)   498.5      -15.5     304.0      -15.9
row 2 (4, 5)   510.0      -4.0      323.5      +3.6
row 3 (6, 7)   516.1      +2.1      332.2      +12.3
=============  =========  ========  =========  ========

The partitions' clk pins are reached through a trunk up the spine, with
delay cells ahead of the nearer rows. A trunk segment (BUFx16f and 150 um of
M7) takes 52 ps at SS and 38 ps at FF, a ratio of 1.4, and the row 0 chain of
eight BUFx2 takes 184 ps at SS and 100 ps at FF, a ratio of 1.8. Cells that
match the trunk at one corner therefore miss it at the other, and row 3
arrives 35 ps (SS) and 53 ps (FF) after row 0. The partitions' own insertion
is 199 ps at SS and 125 ps at FF.

Fix
===

- A station for each row in the spine at the middle of its row, and a
  relay station for rows 2 and 3, in the same cycles (Specification,
  sections 2, 3 and 10.4).
- One clock arrival: a trunk with arms of equal length to the four rows,
  no partition lead, and a balance at both corners on the flat arrivals with
  two kinds of delay cell (Specification, section 5).
