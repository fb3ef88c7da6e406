Trial synthesis and cell count
==============================

The whole block was synthesized with the project's synthesis script (slow corner, RVT first with LVT and SLVT allowed, registers kept, same polarity) at each allowed value of ``CELLS_PER_STAGE``, from commit ``002127d`` with only the parameter changed. Counts are ``logic_cells``: cells without buffers and ties.

===================== ========= ========= =========
Figure                3         4         5
===================== ========= ========= =========
logic_cells           39,484    46,430    52,331
all cells             39,527    46,466    52,377
registers             11,437    12,577    13,717
area (um2, macros in) 13,716    14,647    15,578
grid cells            13,583    18,325    23,088
===================== ========= ========= =========

Five cells a stage give 52,331, which is 2,331 above 50,000, against 3,570 below it at four. The parameter is set to 5.

The plan's estimate was 47,500 at four. The grid is 8,000 cells under it, because a hand-split 32x32 multiplier came to about 2,900 cells against 5,000 estimated. The column buffer (about 7,300 against 5,000), the row carry and the output buffer are over it, because the kit's only scan flop has an inverted output and every register that feeds a pin, a macro or a flop of the other polarity costs an inverter.

Not checked here: timing after placement at 3 and 5, which the placement records cover for the chosen value.
