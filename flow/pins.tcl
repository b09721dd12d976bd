# rdoq pin order

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# south edge, west to east
# Both wide buses keep the transform-quantization partition's pin order.
set pin_order(south) [concat \
    [bus_bits coef_data 0 127] coef_valid coef_ready \
    res_ready res_valid [bus_bits res_data 0 95]]

# north edge, west to east, over the centre gap of the macro row
set pin_order(north) [concat \
    pclk presetn apb_psel apb_penable apb_pwrite \
    [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] apb_pready apb_pslverr \
    clk rst_n \
    scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
