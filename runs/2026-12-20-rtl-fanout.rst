Register fanout and the Gram operands before RTL freeze
=======================================================

The fanout check on the placement of record (``2026-12-20-own-checks-placed``,
RTL ``3614278``) found seven registers over 32 loads, counted through buffers and
inverters. Each needed a copy in the RTL, since a buffer tree does not change the
count. A surviving mutant (the Gram unit's ``row_load`` stuck at 1 in the operand
swap) showed that the swapped operands are never read. No latency changed.

Changes
-------

=================================  =====================================================
Register                           Change
=================================  =====================================================
``u_fp.done``, ``u_fp.done_tag``   the anchor latency is written a nibble at a time, each
                                   nibble with its own copy of the done flag and of the
                                   tag's low bits, and one stamp select made of the four
                                   nibbles (``anchor_ctrl``, ``filter_product``)
``u_gj.gj_s8_seed_index``          every seed bit's table is split by the index's top
                                   bit, and each half has an index copy of its own (18
                                   copies of 8 bits in place of 9)
``u_interp.interp_s2_larger``,     stage 3 takes its sign extensions from a separate
``interp_s2_aligned``              copy of each sign bit
``u_interp.interp_s1_shift``       the aligner's rounding has its own copy of the shift
Gram operands ``operand_x/y``      they hold between loads, since loads come on odd
                                   beats alone and the swap cycle reads them just once
=================================  =====================================================

The first version of the anchor-latency change gave each nibble a whole 16-bit
subtraction, so each tag copy still selected all sixteen stamp bits, and the tag
copies took their load enable from ``u_gj.done``. Its fanout check still failed::

    MISS      69 loads  u_fp.done_tag\[6\]$_DFFE_PP_
    MISS      33 loads  u_gj.done$_SDFF_PP0_
    MISS      36 loads  u_gj.gj_s8_seed_index\[31\]$_DFF_P_
    FANOUT FAIL: 6 registers drive more than 32 loads

The tag copies now follow the tag register a cycle after the load, which is long
before done, and each copy selects only its own nibble of the stamp.

Results
-------

The check ran on the floorplan database of the synthesized netlist (RTL
``b87f0a5``). Loads are counted through buffers and inverters, so placement
buffering does not change them, but the routed check is the one that counts.

=====================================  ==========================  ==========================
Figure                                 Before (placed, 3614278)    After (synthesized, b87f0a5)
=====================================  ==========================  ==========================
registers over 32 loads                7 (33 to 65)                0
largest other fanout                   65 (``u_fp.done_tag[0]``)   32 or less (``u_fp.capture_side[0]``)
synthesized cells                      123,807                     123,732
=====================================  ==========================  ==========================

::

    fanout: 13430 registers, 2 exempt, largest other fanout within the limit 32 (u_fp.capture_side\[0\]$_DFF_P_)
    FANOUT PASS: no register but the exempt ones drives more than 32 loads

The ten testbench runs pass with the same figures (32 cycles a subcarrier, output
latency 1,792 cycles, anchor latency 250 cycles), and so do the five unit benches
(the filter-product bench also checks that the four done copies follow done every
cycle). ``signoff run --only lock,design,bench,coverage,mutants`` on ``9aef3e4``
(the first version) passed, and the Gram mutant no longer survives. Two survivors
remain: the anchor-latency maximum's bit 14 and the array's clock-gate test enable.
The stage-balance check was not run on this netlist.
