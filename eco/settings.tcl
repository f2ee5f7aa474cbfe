# the 120 MHz revision
set eco_period 8.333
set max_move 20.0
# the legalizer's bound, which it takes on each axis; a resized cell that ends up further than
# max_move in x plus y keeps its size and gets a buffer behind it instead
set max_displacement 20
set budget_share 0.03

# Paths with less slack than this are edited. The flow's extraction reads about 25 ps worse than
# sign-off's, and the margin covers the rest of the difference.
set edit_slack 0.05
# a stage of such a path is mended where its output slew is above this
set slew_limit 0.4
# the next size of a cell, where the kit has one
set stronger_drive {
    sg13g2_inv_1 sg13g2_inv_4
    sg13g2_inv_2 sg13g2_inv_4
    sg13g2_inv_4 sg13g2_inv_8
    sg13g2_buf_1 sg13g2_buf_4
    sg13g2_buf_2 sg13g2_buf_4
    sg13g2_buf_4 sg13g2_buf_8
    sg13g2_a21o_1 sg13g2_a21o_2
    sg13g2_a21oi_1 sg13g2_a21oi_2
    sg13g2_and2_1 sg13g2_and2_2
    sg13g2_and3_1 sg13g2_and3_2
    sg13g2_and4_1 sg13g2_and4_2
    sg13g2_mux2_1 sg13g2_mux2_2
    sg13g2_nand2_1 sg13g2_nand2_2
    sg13g2_nand2b_1 sg13g2_nand2b_2
    sg13g2_nor2_1 sg13g2_nor2_2
    sg13g2_nor2b_1 sg13g2_nor2b_2
    sg13g2_nor3_1 sg13g2_nor3_2
    sg13g2_nor4_1 sg13g2_nor4_2
    sg13g2_or2_1 sg13g2_or2_2
    sg13g2_or3_1 sg13g2_or3_2
    sg13g2_or4_1 sg13g2_or4_2
}
# a cell without a stronger size gets this buffer on its output
set eco_buffer sg13g2_buf_4

# fillers within this distance of an edited cell make room for it
set filler_window 30.0
