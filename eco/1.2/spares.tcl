# ============================================================================
# spares.tcl    Spare cells and connections of the 1.2 metal change
# ============================================================================

# Each source names what an input reads:
#   register:NAME  the QN net of register NAME (every register has only QN)
#   port:NAME      the input port's net behind its input buffer
#   aligned:       the NOR2 output of the buffered axi_araddr[0] and [1]
#   inverted:NAME  an inverter output of the buffered input NAME, the nearest
#                  one, or the nearest of those named PATTERN with
#                  inverted:NAME:PATTERN
#   data:NAME      the net on the D pin of register NAME in release 1.1
#   net:NAME       a net of this change

# IDLE: probe queue count 0 and credit count 4
set status_gates {
    spare_sequencer_west_06  NAND2x1  {A register:u_probe_queue.count_q[0]
                                       B register:u_probe_queue.count_q[1]}                  idle_a
    spare_sequencer_west_07  NAND2x1  {A register:u_probe_queue.count_q[2]
                                       B register:u_assembly_sequencer.credit_count_q[0]}    idle_b
    spare_sequencer_west_09  NOR2x1   {A net:idle_a B net:idle_b}                            idle_c
    spare_sequencer_west_08  NAND2x1  {A net:idle_c
                                       B register:u_assembly_sequencer.credit_count_q[1]}    idle_d
    spare_sequencer_west_10  NOR2x1   {A net:idle_d
                                       B register:u_assembly_sequencer.credit_count_q[2]}    status_idle
}

# FILL_IDLE: fill register and the enables of banks 0, 2 and 6 low
lappend status_gates {*}{
    spare_west_channel_06    NAND2x1  {A register:u_fill_writer.fill_valid_q
                                       B register:u_fill_writer.write_enable_q[0]}           fill_a
    spare_west_channel_07    NAND2x1  {A register:u_fill_writer.write_enable_q[2]
                                       B register:u_fill_writer.write_enable_q[6]}           fill_b
    spare_west_channel_09    NOR2x1   {A net:fill_a B net:fill_b}                            fill_c
    spare_west_channel_05    BUFx4    {A net:fill_c}                                         status_fill_idle
}

# Decode of 0x10, read data and response. The read register also loads at
# a register reset edge, where its data must be 0, so the select holds
# aresetn as well. It takes the inverted aresetn of the 1.1 read logic,
# because the other inverters of aresetn lie on its path to axi_rvalid and
# axi_bvalid, whose port budget is the tightest of the block.
lappend status_gates {*}{
    spare_register_block_06  NAND2x1  {A aligned: B inverted:axi_araddr[3]}                  select_a
    spare_register_block_07  NAND2x1  {A inverted:axi_araddr[2] B port:axi_araddr[4]}        select_b
    spare_register_block_09  NOR2x1   {A net:select_a B net:select_b}                        select_c
    spare_register_block_10  NOR2x1   {A port:axi_araddr[5] B port:axi_araddr[6]}            select_d
    spare_register_block_08  NAND2x1  {A net:select_c B net:select_d}                        select_e
    spare_register_block_17  OAI22x1  {A1 port:axi_araddr[7] A2 inverted:aresetn:eco11_*
                                       B1 port:axi_araddr[7] B2 inverted:aresetn:eco11_*}            select_f
    spare_register_block_00  INVx2    {A net:select_f}                                       select_g
    spare_register_block_11  NOR2x1   {A net:select_e B net:select_g}                        status_select
    spare_register_block_20  AO22x1   {A1 net:status_select A2 net:status_idle
                                       B1 data:u_reg_block.rdata_q[0]
                                       B2 data:u_reg_block.rdata_q[0]}                       read_data_0
    spare_register_block_21  AO22x1   {A1 net:status_select A2 net:status_fill_idle
                                       B1 data:u_reg_block.rdata_q[1]
                                       B2 data:u_reg_block.rdata_q[1]}                       read_data_1
    spare_register_block_01  INVx2    {A data:u_reg_block.rresp_q[1]}                        response_n
    spare_register_block_13  AOI21x1  {A1 net:status_select A2 net:status_select
                                       B net:response_n}                                     read_response_1
}

# Register D pins that move to the new read nets
set moved_data_pins {
    u_reg_block.rdata_q[0]  read_data_0
    u_reg_block.rdata_q[1]  read_data_1
    u_reg_block.rresp_q[1]  read_response_1
}

# Revision 1.2: bit 0 from 1 to 0, bit 1 from 0 to 1
set revision_bits {
    0  u_low
    1  u_high
}
