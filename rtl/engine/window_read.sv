// Bank read registers

module window_read
  import zipper_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    read_valid,
  input  logic                    read_parity,
  input  logic [GROUPS-1:0]       read_prestart,
  input  logic [BANKS-1:0][63:0]  bank_data,
  input  logic                    row_parity,
  output logic [ROW_BITS-1:0]     virtual_data,
  output logic [ROW_BITS-1:0]     virtual_flag,
  output logic [ROW_BITS-1:0]     output_data,
  output logic [ROW_BITS-1:0]     output_flag
);

  logic [BANKS-1:0][63:0] held_data;

  // Register each bank beside its macro. Gathers of rows before the stream
  // start read as zero data with reliable flags.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    localparam int GROUP = bank % GROUPS;
    localparam logic PARITY = (bank / GROUPS) != 0;

    logic zero_fill;
    logic [63:0] next_data;

    assign zero_fill = read_prestart[GROUP] && (read_parity == PARITY);
    assign next_data = zero_fill ? {32'hffff_ffff, 32'h0000_0000} : bank_data[bank];

    gated_register #(
      .WIDTH(64)
    ) u_register (
      .clk,
      .test_enable,
      .enable(read_valid),
      .d(next_data),
      .q(held_data[bank])
    );
  end

  // Split into gathered and output rows by parity
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [63:0] gather_word;
    logic [63:0] output_word;

    assign gather_word = row_parity ? held_data[GROUPS + group] : held_data[group];
    assign output_word = row_parity ? held_data[group] : held_data[GROUPS + group];
    assign virtual_data[GROUP_BITS*group +: GROUP_BITS] = gather_word[31:0];
    assign virtual_flag[GROUP_BITS*group +: GROUP_BITS] = gather_word[63:32];
    assign output_data[GROUP_BITS*group +: GROUP_BITS] = output_word[31:0];
    assign output_flag[GROUP_BITS*group +: GROUP_BITS] = output_word[63:32];
  end

endmodule
