=============================================
t35: Hold chains rebuilt from RVT delay cells
=============================================

Run
===

A step of the top's repair rebuilt each chain of two or more hold buffers
with the fewest RVT delay cells (HB1xp67 to HB4xp67) that kept the chain's
delay at FF and whose added delay at SS, by the kit's tables at 1 fF, the
chain's setup slack paid beyond a guard of 30 ps. It ran once on the release
1.2.1 top after its fifth repair step (5_4_eco_5_func of run r04), both
corners loaded, and once inside the layout flow of the top on the new
partition.

Result
======

The step rebuilt 4,218 buffers in 1,533 chains as 1,917 delay cells, and
setup on the views fell from +5.0 to -48.2 ps (total -21,755 ps). A chain
lost 45 to 53 ps of setup on average, against none estimated.

=====================  ======  ===============  ===========  ============
Setup before (ps)      Chains  Buffers, before  After        Setup worse
=====================  ======  ===============  ===========  ============
0 to 20                132     297              150          132
20 to 40               696     1,934            798          696
40 to 60               533     1,410            681          518
60 to 80               112     424              213          58
80 and more            60      153              75           0
=====================  ======  ===============  ===========  ============

Cause
=====

The chains are short (their cells lie within about 1 um of each other), so
the loss is not wire. The delay cells have slow output edges: the next cell
and the register's setup time both grow with that slew, which the tables at
a 10 ps input slew do not show. Only the chains with 80 ps of setup or more
kept it, and those hold 153 buffers.

The step was taken out of the flow. Constraints, section 2.1 keeps the delay
cells barred.
