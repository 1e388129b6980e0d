// Slice buffer bank
module lra_slice_bank
    import lra_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 write_enable,
    input  logic [SLOT_BITS+2:0] write_address,
    input  logic [WORD_BITS-1:0] write_data,
    input  logic                 read_enable,
    input  logic [SLOT_BITS+2:0] read_address,
    output logic [WORD_BITS-1:0] read_data
);

    // Port 0 writes whole words, port 1 only reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0  (clk),
        .csb0  (!write_enable),
        .web0  (!write_enable),
        .wmask0(4'hf),
        .addr0 (write_address),
        .din0  (write_data),
        // verilator lint_off PINCONNECTEMPTY
        .dout0 (),
        // verilator lint_on PINCONNECTEMPTY
        .clk1  (clk),
        .csb1  (!read_enable),
        .addr1 (read_address),
        .dout1 (read_data)
    );

    // Check the bank's rule wherever a release reads: no write to the address read in the same cycle, and a
    // write to the slot under read only to a word at least two behind the word being read, so that each word
    // is written at least two cycles after its read.
    assert property (@(posedge clk) disable iff (rst)
        !$past(1'b1, 2)
        || !(write_enable && read_enable && write_address[SLOT_BITS+2:3] == read_address[SLOT_BITS+2:3])
        || {1'b0, write_address[2:0]} + 4'd2 <= {1'b0, read_address[2:0]})
        else $error("bank write at slot %0d word %0d while word %0d is read", write_address[SLOT_BITS+2:3],
                    write_address[2:0], read_address[2:0]);

endmodule
