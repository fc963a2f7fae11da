# One slow bit of the write pointer

# Slow the launch register of bit 3, past the datapath limit and the spread limit
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 15.0 [get_cells {u_buffer_write.write_pointer_gray\[3\]*}]
}
