First synthesis and the width count
===================================

The first synthesis of the full RTL was run at three width counts on the RTL of
commit 348adab, with the clusterer and S/N divider edits then in the working
tree, using ``make synth WIDTH_COUNT=N`` (slow corner, technology LEF for
wires, registers kept). Areas include the 19 SRAMs, which take 1.852 mm2.

=========== ======= ====== ================ ==================
WIDTH_COUNT cells   flops  area with SRAMs  cell area
=========== ======= ====== ================ ==================
8           224,656 25,952 4.957 mm2        3.105 mm2
6           193,041 23,582 4.562 mm2        2.710 mm2
4           161,426 21,212 4.183 mm2        2.331 mm2
=========== ======= ====== ================ ==================

The plan expected about 105,000 cells and a cell area budget of 2.45 mm2 after
scan, clock tree and repair. Each width costs about 15,600 cells and 0.19 mm2,
close to the plan's ninth of the design, but the rest of the design is about
twice the plan's estimate. Units synthesized alone at 8 widths gave the
normalizer 54k cells, the hit extractor 26.5k (a 64-entry queue of 78-bit hits
alone holds 4,992 flops), the rest of the DSP chain 31k and the clusterer 82k.

WIDTH_COUNT was set to 4, the bottom of its range, since even there the count is
above 105,000, and trimming began on logic that does not serve the function
(the hit queue first). At 4 widths the cell area before scan (2.33 mm2) already
nearly fills the 2.45 mm2 budget, so the 7 mm2 outline is at risk (DR14): scan
adds about 0.3 mm2 and repair 10 to 15%. This stays open until the trimmed RTL
is placed.
