==================================================
p11: Partition budgets from the capturing clock
==================================================

Run
===

``make -f tools/tools.mk LEVEL=stash_partition synth floorplan place
timing cts grt route finish eco eco-signoff abstract`` in a scratch
checkout, with budgets taken from the first, wrong reading of flat timing
(each capturing register's early clock): 430 ps for the control inputs,
520 ps for bus_data, 500 ps for cfg_way_mask, 495 ps for the credit inputs
and 500 ps for the slice outputs. Then ``signoff run --only timing``. This
run failed and nothing of it was kept.

Results
=======

Placement met every port path (worst -18.8 ps on an inner path). After
routing, the repair moved the bus_data input registers to the spine edge
and still left them missing both checks::

  fail setup/func/SS: -0.003995 ns, bus_data[127] to bus_data_q[127]; 8 of 17221 endpoints miss
  fail hold/func/FF:  -0.024995 ns, bus_data[5] to bus_data_q[5]; 282 of 17221 endpoints miss

At 520 ps the window between the input's latest arrival and the register's
setup is smaller than the hold that the input's earliest arrival needs,
because both ends carry the clock derates of the partition's whole tree
against its reference register. The measure was corrected (run c09) and the
budgets taken again (runs p12 and p13).
