// FIFO read side

module fifo_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  write_pointer_gray,
  input  logic [63:0] type_column,
  output logic        read_enable,
  output logic [5:0]  read_address,
  output logic [6:0]  read_pointer_gray,
  output logic        entry_valid,
  output logic        entry_type
);

  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic       empty;

  // Read one entry a cycle while any is waiting
  assign empty = read_pointer_gray == write_pointer_gray;
  assign read_enable = rst_n && !empty;
  assign read_address = read_pointer[5:0];
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Follow the entry through the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      entry_type <= type_column[read_address];
    end
  end

endmodule
