// FIFO write side

module fifo_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_type,
  input  logic [127:0] in_data,
  input  logic [255:0] in_rel,
  input  logic [6:0]   read_pointer_gray,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [383:0] write_data,
  output logic [6:0]   write_pointer_gray,
  output logic [63:0]  type_column
);

  logic         ingress_valid;
  logic         ingress_type;
  logic [127:0] ingress_data;
  logic [255:0] ingress_rel;
  logic [6:0]   write_pointer;
  logic [6:0]   write_pointer_next;
  logic         full;

  // Register the ingress ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= in_valid;
    end
  end

  // Keep the pin registers ungated. A gate would put the raw in_valid pin on a clock-gate enable.
  always_ff @(posedge clk) begin
    ingress_type <= in_type;
    ingress_data <= in_data;
    ingress_rel <= in_rel;
  end

  // Drop the transfer when the FIFO is full
  assign full = write_pointer_gray == {~read_pointer_gray[6:5], read_pointer_gray[4:0]};
  assign write_enable = ingress_valid && !full;
  assign write_address = write_pointer[5:0];
  assign write_data = {ingress_rel, ingress_data};

  // Flag a lost transfer. The FIFO can fill only if dec_clk runs slower than dsp_clk.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ingress_valid && full));
    end
  end

  // Advance the write pointer
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Store the packet type beside the banks
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (write_enable && write_address == 6'(entry)) begin
        type_column[entry] <= ingress_type;
      end
    end
  end

endmodule
