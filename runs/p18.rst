==========================================
p18: partition on outer-edge budgets of 400 ps
==========================================

The partition was laid out again from its RTL on the outer-edge budgets of
400 ps (Constraints, section 5), with the spine-edge and scan budgets
unchanged: ``make partition-route``, 4 min 45 s from synthesis to its views,
which are now written from the sign-off command's extraction of each corner.
The layout flow closed at +3.9 ps setup and +3.2 ps hold on its own
extraction.

``signoff run signoff/stash_partition.toml --only timing``:

::

  PASS  parasitics   3 of 3 items passed, 198 s
  PASS  electrical   19 of 19 items passed, 199 s
  PASS  slack        54 of 54 items passed, 199 s
  PASS  corners      14 of 14 items passed, 199 s

The partition keeps 246.7 ps inside for the outer-edge ports, against the
199.7 and 220.3 ps that run p17 needed there.
