// Pending-correction table

module correction_table
  import zipper_engine_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              pin_rst_n,
  input  logic                              test_enable,
  input  logic [1:0]                        word_valid,
  input  logic [1:0][1:0]                   word_group,
  input  logic [1:0][6:0]                   word_address,
  input  logic [1:0][GROUP_BITS-1:0]        word_mask,
  input  logic [1:0][GROUP_BITS-1:0]        word_data,
  input  logic                              row_parity,
  input  logic                              next_row_parity,
  input  logic                              next_real_write,
  output logic [BANKS-1:0]                  drain_enable,
  output logic [BANKS-1:0][6:0]             drain_address,
  output logic [BANKS-1:0][GROUP_BITS-1:0]  drain_mask,
  output logic [BANKS-1:0][GROUP_BITS-1:0]  drain_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 3 + 7 + 2 * GROUP_BITS;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t advance(pointer_t pointer, int step);
    int sum;
    sum = int'(pointer) + step;
    return pointer_t'(sum >= DEPTH ? sum - DEPTH : sum);
  endfunction

  // Entries hold the bank {parity, group}, word address, mask and data
  logic [DEPTH-1:0] entry_valid;
  logic [2:0] entry_bank [DEPTH];
  logic [6:0] entry_address [DEPTH];
  logic [GROUP_BITS-1:0] entry_mask [DEPTH];
  logic [GROUP_BITS-1:0] entry_data [DEPTH];
  logic [BANKS-1:0] head_banks;
  logic [BANKS-1:0] second_banks;
  pointer_t write_pointer;
  pointer_t read_pointer;
  pointer_t second_read;
  pointer_t second_write;

  logic [2:0] first_bank;
  logic [2:0] second_bank;
  logic [ENTRY_BITS-1:0] first_word;
  logic [ENTRY_BITS-1:0] second_word;
  logic [DEPTH-1:0] load_first;
  logic [DEPTH-1:0] load_second;

  logic head_drains;
  logic second_drains;
  logic [DEPTH-1:0] draining;
  logic [DEPTH-1:0] next_valid;
  logic [2:0] next_bank [DEPTH];
  pointer_t next_head;
  pointer_t next_second;
  logic [BANKS-1:0] next_busy;
  logic take_head;
  logic take_second;
  logic [BANKS-1:0] next_head_banks;
  logic [BANKS-1:0] next_second_banks;
  logic [2:0] head_bank;
  logic [6:0] head_address;
  logic [GROUP_BITS-1:0] head_mask;
  logic [GROUP_BITS-1:0] head_data;
  logic [6:0] second_address;
  logic [GROUP_BITS-1:0] second_mask;
  logic [GROUP_BITS-1:0] second_data;

  assign second_write = advance(write_pointer, 1);

  // Form entries from the words of the row in E10
  assign first_bank = {row_parity, word_group[0]};
  assign second_bank = {row_parity, word_group[1]};
  assign first_word = {first_bank, word_address[0], word_mask[0], word_data[0]};
  assign second_word = {second_bank, word_address[1], word_mask[1], word_data[1]};

  // Load the words round-robin
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    assign load_first[index] = word_valid[0] && (write_pointer == pointer_t'(index));
    assign load_second[index] = word_valid[1] && (second_write == pointer_t'(index));

    gated_register #(
      .WIDTH(ENTRY_BITS)
    ) u_entry (
      .clk,
      .test_enable,
      .enable(load_first[index] || load_second[index]),
      .d(load_first[index] ? first_word : second_word),
      .q({entry_bank[index], entry_address[index], entry_mask[index], entry_data[index]})
    );
  end

  // Entries drain in order, at most one word per bank a cycle, on a port
  // that the real write leaves free. Choose the drains a cycle early and
  // register them as bank masks for the head entry and the one after it, so
  // that the bank ports see only the entry multiplexers. The row now in E9
  // makes the next real write.
  assign head_drains = |head_banks;
  assign second_drains = |second_banks;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      draining[index] = (head_drains && read_pointer == pointer_t'(index))
                     || (second_drains && second_read == pointer_t'(index));
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      next_valid[index] = load_first[index] || load_second[index] || (entry_valid[index] && !draining[index]);
      if (load_first[index]) begin
        next_bank[index] = first_bank;
      end else if (load_second[index]) begin
        next_bank[index] = second_bank;
      end else begin
        next_bank[index] = entry_bank[index];
      end
    end
  end

  assign next_head = advance(read_pointer, int'(head_drains) + int'(second_drains));
  assign next_second = advance(next_head, 1);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_busy[bank] = next_real_write && ((bank / GROUPS) == int'(next_row_parity));
    end
  end

  assign take_head = next_valid[next_head] && !next_busy[next_bank[next_head]];
  assign take_second = take_head && next_valid[next_second] && !next_busy[next_bank[next_second]]
                    && (next_bank[next_second] != next_bank[next_head]);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_head_banks[bank] = take_head && (next_bank[next_head] == 3'(bank));
      next_second_banks[bank] = take_second && (next_bank[next_second] == 3'(bank));
    end
  end

  // Drive the bank ports in E11
  assign head_bank = entry_bank[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_mask = entry_mask[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign second_address = entry_address[second_read];
  assign second_mask = entry_mask[second_read];
  assign second_data = entry_data[second_read];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      drain_enable[bank] = head_banks[bank] || second_banks[bank];
      drain_address[bank] = head_banks[bank] ? head_address : second_address;
      drain_mask[bank] = head_banks[bank] ? head_mask : second_mask;
      drain_data[bank] = head_banks[bank] ? head_data : second_data;
    end
  end

  // Update occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_banks <= '0;
      second_banks <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      second_read <= pointer_t'(1);
    end else begin
      entry_valid <= next_valid;
      head_banks <= next_head_banks;
      second_banks <= next_second_banks;
      write_pointer <= advance(write_pointer, int'(word_valid[0]) + int'(word_valid[1]));
      read_pointer <= next_head;
      second_read <= next_second;
    end
  end

  // Check the table bound and the port use
  // The checks also stop while the engine's reset pin is low. From a random start with that pin
  // low from time zero, rst_n is still random at the first edge, because simulation clears it
  // only on a falling edge of the pin.
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) $countones(entry_valid) <= 2);
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (entry_valid & ~draining) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (load_first & entry_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (load_second & entry_valid) == '0);

  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) (head_banks & second_banks) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !head_drains || head_banks[head_bank]);

endmodule
