.. ==============================================================================
.. mutants.rst
.. Survivors of the RTL mutation test
.. ==============================================================================

===========================
Mutation test: survivors
===========================

1 Survivors
===========

The mutation test of the RTL sign-off catches 26 of its 30 counted mutants
and leaves four alive. Each of them is equivalent at the ports, so no bench
run can detect it and none was added. They are listed in the following table.

======  ================================  =============================================  ==========
Number  Place                             Change                                         Verdict
======  ================================  =============================================  ==========
0       ``graph_builder.v:211``           ``insert3`` loaded in every cycle              equivalent
10      ``sram_128x64.v:43``, copy 1      neighbor read register loaded in every cycle   equivalent
18      ``sram_64x256.v:55``, bank 4      bit 229 inverted while the register holds      equivalent
20      ``bank_write.v:41``, bank 5       lane range term stuck at 1                     equivalent
======  ================================  =============================================  ==========

2 Reasons
=========

2.1 Survivor 0
--------------

``insert3`` is used only through ``merged3`` (``graph_builder.v:232``), which
the forwarding register and the map take only when ``store3`` is high (lines
244 and 611), and ``store3`` needs ``valid3`` (line 231). ``valid3`` is high
only in the cycle after ``valid2``, when the original has loaded ``insert3``
from the same ``node_count`` and ``q2``. The map clear of a copy starts only
after its build is done, so a clear write never meets ``front_on`` of its own
copy and never takes ``merged3`` (line 613).

2.2 Survivor 10
---------------

Every user of a neighbor word samples it in the third cycle after its read,
the first cycle in which the read register holds it: the position capture of
the neighbor build (``graph_builder.v:383``), the map clear (``clear_write``,
line 600) and the gather lists (``list_load``, ``sequencer.v:603``). A reload
in any other cycle is never sampled. A lane past the last node takes a word
without a read, but with ``list_keep`` low its pending slots are cleared
(``gather_arbiter.v:85``), so its slot and node registers are never presented.

2.3 Survivor 18
---------------

The mutant inverts the hold input of the register's load multiplexer, so bit
229 toggles only in cycles without a read, and a read still loads the word
unchanged. A bank word reaches a lane only through the crossbar
(``gather_crossbar.v:67``) into the gather register, whose clock is enabled by
``grant_q3`` (``gather_accumulate.v:62``) in the cycle in which the read word
has just been loaded. The held value is therefore never used.

2.4 Survivor 20
---------------

With the term stuck at 1, bank 5 is also written when it holds node
``base + 3`` to ``base + 7`` of a later group, with another lane's projection
(``bank_write.v:41``). Phase A writes every node below the node count in group
order, so that node's own write follows within the same phase. Projection
writes come only from the last column of phase A (``weight_broadcast.v:180``),
and the banks are read only in phase B, so the wrong word is never read.

3 Checks
========

Each mutant was applied alone to a copy of the RTL, on the one instance that
it names, and all eleven bench runs passed on it as on the original. The
inversion of bit 229 of bank 4 on the load side instead of the hold side fails
the workload, random, mixed, config and review runs.

The invariants behind the reasons were checked in every cycle of the eleven
bench runs on the original RTL by a monitor outside the bench. The following
table gives the number of cases in which each applied. None failed.

==========================================================================  ======  ========
Invariant                                                                   Cases   Failures
==========================================================================  ======  ========
Map write of the front engine only with ``valid3``                          6,897   0
Copy 1 neighbor word used only in the cycle after its load                  15,284  0
Bank 4 word into a gather register only in the cycle after its load         6,567   0
Bank 5 write of a later node meets no read and is rewritten before a read   3,558   0
==========================================================================  ======  ========

3 Draws of release 1.1
======================

The default draw of release 1.1 leaves the four survivors of section 1 and
takes no mutant in the new logic of the prescaled sample. Three further draws
(``--seed 2``, 3 and 4, with the ``prescale`` test of its first version) took
three mutants there, and that test caught each of them, as the following
table gives.

=====  =============================================================  ======
Draw   Mutant in the new logic                                        Result
=====  =============================================================  ======
2      ``registers_start`` condition inverted for ``prescale_stage``  caught
3      ``sample_due`` stuck at 1                                      caught
4      bit 3 of the ``sample_count`` reload inverted                  caught
=====  =============================================================  ======

The draw with seed 4 caught 25 of 30 mutants (83.3%), under the 85% bar of
the default draw. Its survivors lie in release 1.0 logic, and one of them,
``active_set`` stuck at 1 in the old-set-busy term of ``config_loader``, is
not equivalent: it releases the configuration hold while events of the old
set still compute. The last phase of the ``prescale`` test now puts set 0 in
force with set-1 events in flight, rewrites weight words at once and runs
events under the rewritten set, and fails on that mutant (decisions 42 to 44
carry the old biases). The other survivors of that draw were not analysed,
and the draws with seeds 2 to 4 were not repeated with the extended test.
