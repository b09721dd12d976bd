# STATUS.IDLE and ID revision 2 on the spares

# distributor idle: no beat in the input buffer and a first beat expected
eco::use_spare spare_18_nand2_0 {A _015315_ B _015320_ Y idle_buffer_held} \
    "nearest group to the distributor's head_valid and spare_valid registers"
eco::use_spare spare_18_nor2_0 {A idle_buffer_held B _015314_ Y idle_distributor} \
    "same group, beside expect_first"

# lanes and merger
eco::use_spare spare_21_nand2_0 {A _041292_ B _041486_ Y idle_lane_busy} \
    "nearest group to the two gates that give each lane's busy bit"
eco::use_spare spare_20_nand2_0 {A idle_distributor B _015142_ Y idle_front_held} \
    "between the distributor and the merger's output register, 35 um from it; group 7 beside the register is farther from the lanes"
eco::use_spare spare_20_nor2_0 {A idle_front_held B idle_lane_busy Y block_idle} \
    "same group, so that one net alone climbs to the core registers"

# Buffer the climb to the core registers: the NOR2 alone gave 379 ps of slew over 173 um at SS
eco::use_spare spare_43_buf_0 {A block_idle Y block_idle_buffered} \
    "group in the centre gap 70 um up the climb, leaving the buffer the longer part"

# STATUS bit 3 in the read mux of the core registers
eco::use_spare spare_60_ao22_0 {A1 _017670_ A2 _017066_ B1 _017668_ B2 block_idle_buffered Y status_bit3} \
    "nearest group to the response register of bit 3"
eco::rewire _067713_ A2 _015132_ "the POSITION decode moves into the AO22, so the gate keeps only the read strobe"
eco::rewire _067713_ A3 status_bit3 "bit 3 of the read value"

# ID bit 0 becomes 0 and bit 1 becomes 1: the two bits exchange their read terms
eco::rewire _084438_ A1 _017033_ "bit 0 takes the response term of a zero bit"
eco::rewire _084438_ A3 _017622_ "bit 0 takes the response enable of a zero bit"
eco::rewire _083387_ B _017034_ "the freed OR2 gives bit 1 its response term"
eco::rewire _067656_ A1 _017626_ "bit 1 takes the identifier term of a one bit"
eco::rewire _067656_ A3 _033435_ "bit 1 takes the OR2 output"
