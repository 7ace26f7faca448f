// ============================================================================
// dfu_fill_staging.v : 64-entry L2 fill staging toward the banks
// ============================================================================

module dfu_fill_staging (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          drop,

  // L2 fills
  input  wire          l2_fill_valid,
  output wire          l2_fill_ready,
  input  wire [7:0]    l2_fill_id,
  input  wire [127:0]  l2_fill_data,
  output wire          fill_taken,

  // bank fills
  output reg  [3:0]    fill_valid,
  input  wire [3:0]    fill_ready,
  output reg  [4:0]    fill_entry,
  output reg  [127:0]  fill_data,

  output reg           full
);

  // ==========================================================================
  // Priority encoders
  // ==========================================================================

  function [2:0] lowest_of_eight;
    input [7:0] bits;
    integer     i;
    begin
      lowest_of_eight = 3'd0;
      for (i = 7; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest_of_eight = i[2:0];
        end
      end
    end
  endfunction

  function [5:0] lowest_index;
    input [63:0] bits;
    reg   [7:0]  group_any;
    reg   [2:0]  group;
    integer      i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        group_any[i] = |bits[8*i +: 8];
      end
      group        = lowest_of_eight(group_any);
      lowest_index = {group, lowest_of_eight(bits[8*group +: 8])};
    end
  endfunction

  function at_least_two_clear;
    input [63:0] bits;
    reg   [63:0] one;
    reg   [63:0] two;
    integer      width;
    integer      i;
    begin
      one = ~bits;
      two = 64'd0;
      for (width = 32; width >= 1; width = width / 2) begin
        for (i = 0; i < width; i = i + 1) begin
          two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
          one[i] = one[2*i] | one[2*i+1];
        end
      end
      at_least_two_clear = two[0];
    end
  endfunction

  // ==========================================================================
  // Fill intake
  // ==========================================================================

  // The data goes straight into the staging memories at the handshake. The
  // id is registered first and written into its entry one cycle later, so
  // the late handshake drives few flops. An entry is allocated at the
  // handshake and occupied, which makes it visible to the banks, a cycle
  // later.
  reg  [63:0] allocated;
  reg  [63:0] occupied;
  reg         arriving;
  reg  [5:0]  arriving_index;
  reg  [7:0]  arriving_id;
  wire        store;
  wire [5:0]  write_index;
  wire        two_free;
  reg         read_any;
  reg  [5:0]  read_index;
  integer     entry;

  assign l2_fill_ready = rst_n && !full;
  assign fill_taken    = l2_fill_valid && l2_fill_ready;
  assign store         = fill_taken && !drop;
  assign write_index   = lowest_index(~allocated);

  always @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 64'd0;
    end else begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        if (store && write_index == entry[5:0]) begin
          allocated[entry] <= 1'b1;
        end else if (read_any && read_index == entry[5:0]) begin
          allocated[entry] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= store;
    end
  end

  always @(posedge clk) begin
    arriving_index <= write_index;
    arriving_id    <= l2_fill_id;
  end

  // full flag
  // A store fills the staging only if fewer than two entries were free,
  // which is known from registered state, so the late handshakes only select.
  assign two_free = at_least_two_clear(allocated);

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (store && !read_any) begin
      full <= !two_free;
    end else if (read_any && !store) begin
      full <= 1'b0;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  reg  [1:0]  entry_bank [0:63];
  reg  [5:0]  entry_id   [0:63];

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 64'd0;
    end else begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        if (arriving && arriving_index == entry[5:0]) begin
          occupied[entry] <= 1'b1;
        end else if (read_any && read_index == entry[5:0]) begin
          occupied[entry] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (arriving) begin
      entry_bank[arriving_index] <= arriving_id[7:6];
      entry_id[arriving_index]   <= arriving_id[5:0];
    end
  end

  // ==========================================================================
  // Candidate of each bank
  // ==========================================================================

  // A bank takes its fills in rounds. A round holds every fill staged for the
  // bank when it starts, taken lowest entry first, and fills that arrive
  // meanwhile wait for the next round, so none waits for more than two
  // rounds. The candidate is registered and so lags the entries by a cycle,
  // which is safe because a bank just served is busy for two cycles.
  reg  [63:0] in_round;
  reg  [63:0] bank_entries;
  reg  [63:0] round_entries;
  reg  [3:0]  round_open;
  reg  [3:0]  bank_has;
  reg  [5:0]  scan_index [0:3];
  reg  [3:0]  candidate_valid;
  reg  [5:0]  candidate_index [0:3];
  integer     bank;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        bank_entries[entry] = occupied[entry] && entry_bank[entry] == bank[1:0];
      end
      round_entries    = bank_entries & in_round;
      bank_has[bank]   = |bank_entries;
      round_open[bank] = |round_entries;
      if (round_open[bank]) begin
        scan_index[bank] = lowest_index(round_entries);
      end else begin
        scan_index[bank] = lowest_index(bank_entries);
      end
    end
  end

  // a new round takes every entry of its bank
  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      if (arriving && arriving_index == entry[5:0]) begin
        in_round[entry] <= 1'b0;
      end else if (!round_open[entry_bank[entry]]) begin
        in_round[entry] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      candidate_index[bank] <= scan_index[bank];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 4'b0000;
    end else begin
      candidate_valid <= bank_has;
    end
  end

  // ==========================================================================
  // Read selection
  // ==========================================================================

  // A bank is offered a fill only while its fill register is free and no
  // fill for it is on the way. Its fill_ready then stays high until the
  // offer, so every offer is taken in the cycle it is made.
  reg  [1:0]  last_bank;
  reg  [1:0]  read_bank;
  reg  [3:0]  eligible;
  reg  [1:0]  candidate;
  reg         read_valid;
  reg  [1:0]  read_valid_bank;
  reg  [5:0]  read_valid_index;
  wire [3:0]  busy;
  integer     step;

  assign busy = fill_valid | ({4{read_valid}} & (4'b0001 << read_valid_bank));

  always @(*) begin
    eligible  = candidate_valid & fill_ready & ~busy;
    read_any  = 1'b0;
    read_bank = last_bank;
    candidate = last_bank;
    for (step = 4; step >= 1; step = step - 1) begin
      candidate = last_bank + step[1:0];
      if (eligible[candidate]) begin
        read_any  = 1'b1;
        read_bank = candidate;
      end
    end
    read_index = candidate_index[read_bank];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd0;
    end else if (read_any) begin
      last_bank <= read_bank;
    end
  end

  // ==========================================================================
  // Staging memories
  // ==========================================================================

  wire [63:0] read_low;
  wire [63:0] read_high;

  dfu_regfile_64x64 u_staging_low (
    .clk           (clk),
    .write_enable  (store),
    .write_address (write_index),
    .write_data    (l2_fill_data[63:0]),
    .read_enable   (read_any),
    .read_address  (read_index),
    .read_data     (read_low)
  );

  dfu_regfile_64x64 u_staging_high (
    .clk           (clk),
    .write_enable  (store),
    .write_address (write_index),
    .write_data    (l2_fill_data[127:64]),
    .read_enable   (read_any),
    .read_address  (read_index),
    .read_data     (read_high)
  );

  // ==========================================================================
  // Read stage and fill register
  // ==========================================================================

  // The entry's id is read in the cycle after the memory read. The entry is
  // free by then, but it cannot be written again before the next cycle.
  wire [5:0] read_id;

  assign read_id = entry_id[read_valid_index];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_any;
    end
  end

  always @(posedge clk) begin
    read_valid_bank  <= read_bank;
    read_valid_index <= read_index;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 4'b0000;
    end else begin
      fill_valid <= {4{read_valid}} & (4'b0001 << read_valid_bank);
    end
  end

  // the upper sampler half moves to [63:0]
  always @(posedge clk) begin
    fill_entry <= read_id[5:1];
    fill_data  <= {read_high, read_id[0] ? read_high : read_low};
  end

endmodule
