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

  // ==========================================================================
  // Entry state
  // ==========================================================================

  reg  [63:0] occupied;
  reg  [1:0]  entry_bank [0:63];
  reg  [5:0]  entry_id   [0:63];

  wire        store;
  wire [5:0]  write_index;
  reg         read_any;
  reg  [1:0]  read_bank;
  reg  [5:0]  read_index;
  reg  [63:0] occupied_next;
  integer     entry;

  assign l2_fill_ready = rst_n && !full;
  assign fill_taken    = l2_fill_valid && l2_fill_ready;
  assign store         = fill_taken && !drop;
  assign write_index   = lowest_index(~occupied);

  always @(*) begin
    occupied_next = occupied;
    if (read_any) begin
      occupied_next[read_index] = 1'b0;
    end
    if (store) begin
      occupied_next[write_index] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 64'd0;
      full     <= 1'b0;
    end else begin
      occupied <= occupied_next;
      full     <= &occupied_next;
    end
  end

  always @(posedge clk) begin
    if (store) begin
      entry_bank[write_index] <= l2_fill_id[7:6];
      entry_id[write_index]   <= l2_fill_id[5:0];
    end
  end

  // ==========================================================================
  // Read selection
  // ==========================================================================

  // Each bank scans its entries in rotating order from just past the entry
  // it took last, so a staged fill waits for at most 63 others of its bank.
  reg  [5:0]  next_scan [0:3];
  reg  [1:0]  last_bank;
  reg  [63:0] bank_entries;
  reg  [63:0] at_or_above;
  reg  [3:0]  bank_has;
  reg  [5:0]  bank_index [0:3];
  reg  [3:0]  eligible;
  reg  [1:0]  candidate;
  reg         read_valid;
  reg  [1:0]  read_valid_bank;
  reg  [4:0]  read_entry;
  reg         read_half;
  wire [3:0]  busy;
  integer     bank;
  integer     offset;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        bank_entries[entry] = occupied[entry] && entry_bank[entry] == bank[1:0];
        at_or_above[entry]  = entry[5:0] >= next_scan[bank];
      end
      bank_has[bank] = |bank_entries;
      if (|(bank_entries & at_or_above)) begin
        bank_index[bank] = lowest_index(bank_entries & at_or_above);
      end else begin
        bank_index[bank] = lowest_index(bank_entries);
      end
    end
  end

  // A bank is offered a fill only while its fill register is free and no
  // fill for it is on the way. Its fill_ready then stays high until the
  // offer, so every offer is taken in the cycle it is made.
  assign busy = fill_valid | ({4{read_valid}} & (4'b0001 << read_valid_bank));

  always @(*) begin
    eligible  = bank_has & fill_ready & ~busy;
    read_any  = 1'b0;
    read_bank = last_bank;
    candidate = last_bank;
    for (offset = 4; offset >= 1; offset = offset - 1) begin
      candidate = last_bank + offset[1:0];
      if (eligible[candidate]) begin
        read_any  = 1'b1;
        read_bank = candidate;
      end
    end
    read_index = bank_index[read_bank];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd0;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        next_scan[bank] <= 6'd0;
      end
    end else if (read_any) begin
      last_bank            <= read_bank;
      next_scan[read_bank] <= read_index + 6'd1;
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

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_any;
    end
  end

  always @(posedge clk) begin
    read_valid_bank <= read_bank;
    read_entry      <= entry_id[read_index][5:1];
    read_half       <= entry_id[read_index][0];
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
    fill_entry <= read_entry;
    fill_data  <= {read_high, read_half ? read_high : read_low};
  end

endmodule
