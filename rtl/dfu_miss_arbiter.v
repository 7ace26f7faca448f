// ============================================================================
// dfu_miss_arbiter.v : round robin of bank misses onto L2 requests
// ============================================================================

module dfu_miss_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         banks_live,
  input  wire         issue_enable,

  // bank misses
  input  wire [3:0]   miss_valid,
  output wire [3:0]   miss_ready,
  input  wire [3:0]   miss_sampler,
  input  wire [31:0]  miss_set,
  input  wire [87:0]  miss_tag,
  input  wire [19:0]  miss_entry,

  // heap bases
  input  wire [39:4]  image_base,
  input  wire [39:3]  sampler_base,

  // L2 requests
  output reg          l2_req_valid,
  input  wire         l2_req_ready,
  output wire [39:0]  l2_req_addr,
  output reg  [7:0]   l2_req_id
);

  // ==========================================================================
  // Per-bank miss registers
  // ==========================================================================

  // Each bank hands its miss to a register of its own, and miss_ready is the
  // register being empty, so no combinational path runs from one slice
  // through the arbiter back into another. The slices leave reset a cycle
  // after the top, and in that cycle a bank still offers a miss from before
  // the reset, so banks_live keeps miss_ready low until the banks are out.
  reg  [3:0]  held;
  reg  [3:0]  held_sampler;
  reg  [7:0]  held_set   [0:3];
  reg  [21:0] held_tag   [0:3];
  reg  [4:0]  held_entry [0:3];

  reg         grant_any;
  reg  [1:0]  grant_bank;
  reg  [1:0]  last_bank;
  reg  [1:0]  candidate;
  wire        take;
  integer     bank;
  integer     step;

  assign miss_ready = {4{rst_n && banks_live}} & ~held;

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (miss_valid[bank] && miss_ready[bank]) begin
        held_sampler[bank] <= miss_sampler[bank];
        held_set[bank]     <= miss_set[8*bank +: 8];
        held_tag[bank]     <= miss_tag[22*bank +: 22];
        held_entry[bank]   <= miss_entry[5*bank +: 5];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 4'b0000;
    end else begin
      for (bank = 0; bank < 4; bank = bank + 1) begin
        if (miss_valid[bank] && miss_ready[bank]) begin
          held[bank] <= 1'b1;
        end else if (take && grant_bank == bank[1:0]) begin
          held[bank] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Round robin grant
  // ==========================================================================

  always @(*) begin
    grant_any  = 1'b0;
    grant_bank = last_bank;
    candidate  = last_bank;
    for (step = 4; step >= 1; step = step - 1) begin
      candidate = last_bank + step[1:0];
      if (held[candidate]) begin
        grant_any  = 1'b1;
        grant_bank = candidate;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd0;
    end else if (take) begin
      last_bank <= grant_bank;
    end
  end

  // ==========================================================================
  // Granted miss
  // ==========================================================================

  // The grant is registered before the address sum, so neither the grant
  // nor l2_req_ready sits in front of the 37-bit adder.
  reg         granted;
  reg  [1:0]  granted_bank;
  reg         granted_sampler;
  reg  [29:0] granted_line;
  reg  [4:0]  granted_entry;
  wire        issue;

  assign issue = granted && issue_enable && (!l2_req_valid || l2_req_ready);
  assign take  = grant_any && (!granted || issue);

  always @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else if (take) begin
      granted <= 1'b1;
    end else if (issue) begin
      granted <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      granted_bank    <= grant_bank;
      granted_sampler <= held_sampler[grant_bank];
      granted_line    <= {held_tag[grant_bank], held_set[grant_bank]};
      granted_entry   <= held_entry[grant_bank];
    end
  end

  // ==========================================================================
  // Line address
  // ==========================================================================

  // Both bases are at least 8-byte aligned, so the sum is formed in units of
  // 8 bytes and its lowest bit is the sampler half.
  wire [31:0] handle;
  wire [36:0] base;
  wire [36:0] offset;
  wire [36:0] address;
  reg  [35:0] line_address;

  assign handle  = {granted_line, granted_bank};
  assign base    = granted_sampler ? sampler_base : {image_base, 1'b0};
  assign offset  = granted_sampler ? {5'd0, handle} : {4'd0, handle, 1'b0};
  assign address = base + offset;

  // ==========================================================================
  // L2 request register
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else if (issue) begin
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      line_address <= address[36:1];
      l2_req_id    <= {granted_bank, granted_entry, address[0]};
    end
  end

  assign l2_req_addr = {line_address, 4'h0};

endmodule
