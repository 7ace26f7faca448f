// ============================================================================
// dfu_axi_master.sv : AXI4-Lite master and configuration register model
// ============================================================================

module dfu_axi_master (
  input  logic                        clk,
  input  logic                        checking,
  input  logic                        cfg_clken,
  input  logic                        cfg_rst_n,
  input  logic                        reset_busy,
  output dfu_ref_model::heap_config_t heap_config,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import dfu_ref_model::*;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    order_t      order;
    int unsigned gap;
  } write_t;

  typedef struct {
    logic [11:0] address;
    read_mode_t  mode;
    logic [31:0] expected;
    logic [31:0] mask;
    int unsigned gap;
  } read_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    longint      address_cycle;
    longint      data_cycle;
  } result_t;

  // --------------------------------------------------------------------------
  // Knobs, queues and the register model
  // --------------------------------------------------------------------------

  int unsigned  bready_percent;
  int unsigned  rready_percent;

  write_t       writes  [$];
  read_t        reads   [$];
  result_t      results [$];
  heap_config_t model;
  longint       writes_done;
  longint       reads_done;
  longint       abandoned;
  longint       cfg_edges;
  longint       invalidate_start;
  bit           busy_now;
  bit           busy_before;
  logic [1:0]   read_busy_seen;
  bit           any_bvalid_before;

  // Write channel state
  bit           write_active;
  bit           address_taken;
  bit           data_taken;
  int unsigned  write_wait;

  // Read channel state
  bit           read_active;
  bit           read_address_taken;
  longint       read_address_cycle;
  logic [31:0]  read_address_value;
  int unsigned  read_wait;

  // Previous samples of the outputs
  bit           previous_edge_cfg;
  bit           previous_reset_low;
  bit           reset_sampled_low;
  logic [40:0]  previous_outputs;
  bit           previous_bvalid;
  bit           previous_bready;
  bit           previous_rvalid;
  bit           previous_rready;
  logic [31:0]  previous_rdata;
  bit           previous_checked;

  initial begin
    bready_percent            = 100;
    rready_percent            = 100;
    model                     = '0;
    heap_config               = '0;
    writes_done               = 0;
    reads_done                = 0;
    abandoned                 = 0;
    cfg_edges                 = 0;
    invalidate_start          = -1000;
    busy_now                  = 0;
    busy_before               = 0;
    read_busy_seen            = '0;
    any_bvalid_before         = 0;
    write_active              = 0;
    address_taken             = 0;
    data_taken                = 0;
    write_wait                = 0;
    read_active               = 0;
    read_address_taken        = 0;
    read_address_cycle        = 0;
    read_address_value        = '0;
    read_wait                 = 0;
    previous_edge_cfg         = 0;
    previous_reset_low        = 0;
    reset_sampled_low         = 0;
    previous_outputs          = '0;
    previous_bvalid           = 0;
    previous_bready           = 0;
    previous_rvalid           = 0;
    previous_rready           = 0;
    previous_rdata            = '0;
    previous_checked          = 0;
    awvalid                   = 0;
    awaddr                    = '0;
    wvalid                    = 0;
    wdata                     = '0;
    wstrb                     = '0;
    bready                    = 0;
    arvalid                   = 0;
    araddr                    = '0;
    rready                    = 0;
  end

  function automatic void write(logic [11:0] address, logic [31:0] data,
                                logic [3:0] strobe = 4'hF, order_t order = ORDER_TOGETHER,
                                int unsigned gap = 0);
    write_t item;
    item.address = address;
    item.data    = data;
    item.strobe  = strobe;
    item.order   = order;
    item.gap     = gap;
    writes.push_back(item);
  endfunction

  function automatic void read(logic [11:0] address, read_mode_t mode = READ_MODEL,
                               logic [31:0] expected = 0, logic [31:0] mask = 32'hFFFF_FFFF,
                               int unsigned gap = 0);
    read_t item;
    item.address  = address;
    item.mode     = mode;
    item.expected = expected;
    item.mask     = mask;
    item.gap      = gap;
    reads.push_back(item);
  endfunction

  function automatic bit idle();
    return writes.size() == 0 && reads.size() == 0;
  endfunction

  // Value a read of a configuration or unused word must return
  function automatic logic [31:0] model_value(logic [11:0] address);
    return config_register(model, {address[11:2], 2'b00});
  endfunction

  // A read that meets a write of its own word may return the new value.
  function automatic logic [31:0] pending_write_value(logic [11:0] address);
    heap_config_t after;
    if (!(write_active && address_taken && data_taken)
        || writes[0].address[11:2] != address[11:2])
      return model_value(address);
    after = config_write(model, {writes[0].address[11:2], 2'b00}, writes[0].data, writes[0].strobe);
    return config_register(after, {address[11:2], 2'b00});
  endfunction

  // --------------------------------------------------------------------------
  // Checks and handshakes at every clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [40:0] outputs;
    bit          cfg_edge;

    cfg_edge = cfg_clken;
    outputs  = {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp};

    if (checking) begin
      if (bresp != 2'b00)
        fail($sformatf("axi_bresp is %0d, not OKAY", bresp));
      if (rresp != 2'b00)
        fail($sformatf("axi_rresp is %0d, not OKAY", rresp));
      if (previous_checked && !previous_edge_cfg && !previous_reset_low && outputs !== previous_outputs)
        fail("an AXI4-Lite output changed at a clk edge that is not a cfg_clk edge");
    end

    // Expected INIT_BUSY, which CTRL[0] also reads
    busy_before = busy_now;
    busy_now    = reset_busy || (cycle > invalidate_start && cycle < invalidate_start + 258);
    if (read_active && read_address_taken && cycle == read_address_cycle + 1)
      read_busy_seen[busy_now] = 1'b1;

    // The edge after the one that performs a CTRL write of 1 starts the sweep.
    if (bvalid && !any_bvalid_before && write_active && address_taken && data_taken
        && writes[0].address[11:2] == 10'd0 && writes[0].strobe[0] && writes[0].data[0])
      invalidate_start = cycle;
    any_bvalid_before = bvalid;

    if (cfg_edge) begin
      cfg_edges++;

      if (checking) begin
        if (reset_sampled_low && (awready || wready || arready || bvalid || rvalid))
          fail("AXI4-Lite ready or valid output high during a configuration reset");
        if (bvalid && !(write_active && address_taken && data_taken))
          fail("axi_bvalid high with no write performed");
        if (rvalid && !(read_active && read_address_taken))
          fail("axi_rvalid high with no read taken");
        if (awready && write_active && address_taken)
          fail("axi_awready high between the write address and its response");
        if (wready && write_active && data_taken)
          fail("axi_wready high between the write data and its response");
        if (arready && read_active && read_address_taken)
          fail("axi_arready high between the read address and its data");
        if (previous_checked && previous_bvalid && !previous_bready && !reset_sampled_low && !bvalid)
          fail("axi_bvalid fell before the response was taken");
        if (previous_checked && previous_rvalid && !previous_rready && !reset_sampled_low
            && (!rvalid || rdata !== previous_rdata))
          fail("axi_rvalid or axi_rdata changed before the read data was taken");
      end

      // Write channel
      if (write_active) begin
        if (awvalid && awready)
          address_taken = 1;
        if (wvalid && wready)
          data_taken = 1;
        if (bvalid && bready && address_taken && data_taken) begin
          write_t item;
          item  = writes.pop_front();
          model = config_write(model, {item.address[11:2], 2'b00}, item.data, item.strobe);
          writes_done++;
          write_active  = 0;
          address_taken = 0;
          data_taken    = 0;
        end
      end

      // Read channel
      if (read_active) begin
        if (arvalid && arready) begin
          read_address_taken = 1;
          read_address_cycle = cycle;
          read_address_value = model_value(reads[0].address);
          read_busy_seen     = '0;
          read_busy_seen[busy_before] = 1'b1;
          read_busy_seen[busy_now]    = 1'b1;
        end
        if (rvalid && rready && read_address_taken) begin
          read_t       item;
          result_t     result;
          logic [31:0] expected;
          item = reads.pop_front();
          case (item.mode)
            READ_MODEL: begin
              expected = model_value(item.address);
              if (item.address[11:2] == REG_CTRL[11:2] || item.address[11:2] == REG_STATUS[11:2]) begin
                logic [31:0] mask;
                mask = (item.address[11:2] == REG_CTRL[11:2]) ? 32'hFFFF_FFFF : 32'hFFFF_FFF9;
                if (checking && ((rdata & mask & ~32'h1) !== 32'h0 || !read_busy_seen[rdata[0]]))
                  fail($sformatf("AXI read of %03h returned %08h, INIT_BUSY expected %s", item.address,
                                 rdata, read_busy_seen == 2'b11 ? "either" : read_busy_seen[1] ? "1" : "0"));
              end else
              if (checking && rdata !== expected && rdata !== read_address_value
                  && rdata !== pending_write_value(item.address))
                fail($sformatf("AXI read of %03h returned %08h, expected %08h",
                               item.address, rdata, expected));
            end
            READ_EXPECT: begin
              if (checking && (rdata & item.mask) !== (item.expected & item.mask))
                fail($sformatf("AXI read of %03h returned %08h, expected %08h under mask %08h",
                               item.address, rdata, item.expected, item.mask));
            end
            default: ;
          endcase
          result.address       = item.address;
          result.data          = rdata;
          result.address_cycle = read_address_cycle;
          result.data_cycle    = cycle;
          results.push_back(result);
          reads_done++;
          read_active        = 0;
          read_address_taken = 0;
        end
      end

      // A configuration reset abandons transfers and clears the registers.
      reset_sampled_low = !cfg_rst_n;
      if (!cfg_rst_n) begin
        if (write_active) begin
          void'(writes.pop_front());
          abandoned++;
        end
        if (read_active) begin
          void'(reads.pop_front());
          abandoned++;
        end
        write_active       = 0;
        address_taken      = 0;
        data_taken         = 0;
        read_active        = 0;
        read_address_taken = 0;
        model              = '0;
      end

      previous_bvalid = bvalid;
      previous_bready = bready;
      previous_rvalid = rvalid;
      previous_rready = rready;
      previous_rdata  = rdata;
    end

    // While cfg_rst_n is low the configuration clock runs at every clk edge.
    previous_edge_cfg  = cfg_edge;
    previous_reset_low = !cfg_rst_n;
    previous_outputs   = outputs;
    previous_checked  = checking;
    heap_config      <= model;
  end

  // --------------------------------------------------------------------------
  // Inputs change only between a cfg_clk edge and the next clk edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (previous_edge_cfg) begin

      // Write channel
      if (!write_active && writes.size() != 0) begin
        if (write_wait < writes[0].gap)
          write_wait++;
        else begin
          write_active  = 1;
          address_taken = 0;
          data_taken    = 0;
          write_wait    = 0;
        end
      end
      if (write_active) begin
        write_t item;
        item    = writes[0];
        awaddr  = item.address;
        wdata   = item.data;
        wstrb   = item.strobe;
        awvalid = !address_taken && (item.order != ORDER_DATA_FIRST || data_taken);
        wvalid  = !data_taken && (item.order != ORDER_ADDRESS_FIRST || address_taken);
      end else begin
        awvalid = 0;
        wvalid  = 0;
        awaddr  = 12'(random64());
        wdata   = 32'(random64());
        wstrb   = 4'(random64());
      end
      bready = (bready_percent >= 100) ? 1'b1 : chance(bready_percent);

      // Read channel
      if (!read_active && reads.size() != 0) begin
        if (read_wait < reads[0].gap)
          read_wait++;
        else begin
          read_active        = 1;
          read_address_taken = 0;
          read_wait          = 0;
        end
      end
      if (read_active) begin
        arvalid = !read_address_taken;
        araddr  = reads[0].address;
      end else begin
        arvalid = 0;
        araddr  = 12'(random64());
      end
      rready = (rready_percent >= 100) ? 1'b1 : chance(rready_percent);
    end
  end

endmodule
