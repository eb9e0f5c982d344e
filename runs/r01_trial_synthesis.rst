=======================================
Run r01: trial synthesis and bank count
=======================================

1 Purpose
=========

The first synthesis of the complete RTL counts the cells at the planned
16 banks, so that ``NUM_BANKS`` can be set within its accepted range of 10
to 16 before the floorplan is drawn.

2 Result
========

The synthesis ran at the slow corner with LVT flops, RVT and SLVT logic,
registers kept by name and polarity, and every clock gate kept. The counts
below are from ``make synth`` at the commit that added the RTL, and from the
sign-off command's size check on the same netlist.

==========================  ===========  ===========
Figure                      16 banks     10 banks
==========================  ===========  ===========
Cells (synthesis)           133,680      88,781
logic_cells (size check)    139,896      not run
Flip-flops                  30,393       20,805
Clock gates                 663          not read
SLVT share                  7.7%         not read
SRAM macros                 48           30
==========================  ===========  ===========

A second synthesis that kept the hierarchy gave the split by unit at
16 banks: 7,300 cells a bank (1,361 flops, of which 512 hold the tag
states), 22,700 for the ack crossbar, 3,800 for the gather, 2,700 for the
allocator and 2,200 for the register file. A bank is about twice the first
estimate, mainly because of the tag-state flops with their 256-way read
and update logic, and because every ASAP7 flop has only an inverted output,
so each register bit brings an inverter.

3 Decision
==========

At 16 banks the count is above the 110,000 synthesized cells at which the
sign-off run fits the machine. Ten banks give 88,781 cells, the count in
the accepted range nearest the planned 80,000, so ``NUM_BANKS`` is 10 and
the design carries 30 SRAM macros. The RTL default and the make default
were changed together, because sign-off compares the netlist with the RTL
at its default.

4 Not checked
=============

The 10-bank netlist was not counted by the sign-off size check in this run.
