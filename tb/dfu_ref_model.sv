// ============================================================================
// dfu_ref_model.sv : heap memory, decode and unpack reference
// ============================================================================

package dfu_ref_model;

  // --------------------------------------------------------------------------
  // Sizes and fixed values
  // --------------------------------------------------------------------------

  localparam int RETURN_SLOTS = 10;
  localparam int CREDITS      = 3;

  localparam logic [11:0] REG_CTRL             = 12'h000;
  localparam logic [11:0] REG_STATUS           = 12'h004;
  localparam logic [11:0] REG_IMAGE_BASE_LO    = 12'h010;
  localparam logic [11:0] REG_IMAGE_BASE_HI    = 12'h014;
  localparam logic [11:0] REG_IMAGE_COUNT      = 12'h018;
  localparam logic [11:0] REG_SAMPLER_BASE_LO  = 12'h020;
  localparam logic [11:0] REG_SAMPLER_BASE_HI  = 12'h024;
  localparam logic [11:0] REG_SAMPLER_COUNT    = 12'h028;
  localparam logic [11:0] REG_L2_REQUEST_COUNT = 12'h040;
  localparam logic [11:0] REG_L2_FILL_COUNT    = 12'h044;
  localparam logic [11:0] REG_L2_OUTSTANDING   = 12'h048;
  localparam logic [11:0] REG_STAGING_OVERFLOW = 12'h050;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_MERGED,
    TRAFFIC_OWN_LINES,
    TRAFFIC_RANDOM
  } traffic_t;

  typedef enum int {
    BEATS_OFF,
    BEATS_SINGLE,
    BEATS_BURST,
    BEATS_RANDOM,
    BEATS_ALWAYS
  } beats_t;

  typedef enum int {
    ORDER_TOGETHER,
    ORDER_ADDRESS_FIRST,
    ORDER_DATA_FIRST
  } order_t;

  typedef enum int {
    READ_COLLECT,
    READ_EXPECT,
    READ_MODEL
  } read_mode_t;

  // One lane request
  typedef struct packed {
    logic        sampler;
    logic [31:0] handle;
  } request_t;

  // Cycles of one answered request
  typedef struct {
    longint taken_cycle;
    longint delivered_cycle;
  } record_t;

  typedef struct packed {
    logic [39:0] image_base;
    logic [31:0] image_count;
    logic [39:0] sampler_base;
    logic [31:0] sampler_count;
  } heap_config_t;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  bit          failed    = 0;
  longint      cycle     = 0;
  int unsigned checks    = 0;

  // Set by the window monitor when the RTL bench binds it
  bit          window_monitor_present = 0;
  longint      window_pressure_events = 0;

  // Set by the slice monitor, which counts for each slice the first reset
  // cycles that follow a cycle with fill_ready high
  bit          slice_monitor_present  = 0;
  longint      slice_reset_entries [4] = '{default: 0};

  // Picks and fill writes of the bank windows, logged while enabled
  typedef struct {
    longint      clock_edge;
    int          bank;
    logic [31:0] picked;
    logic [31:0] parked;
    logic [31:0] served;
  } window_event_t;

  bit            window_log_enabled = 0;
  window_event_t window_log [$];

  // The first failure ends the run, so its line is the last one printed.
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------

  // Own generator, so a seed gives the same stimulus in every simulator.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % longint'(limit));
  endfunction

  // True with the given chance in percent
  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Heap memory
  // --------------------------------------------------------------------------

  longint unsigned memory_seed = 64'h0123_4567_89AB_CDEF;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Every 16-byte line holds a hash of its own address.
  function automatic logic [127:0] memory_line(logic [39:0] line_address);
    logic [63:0] key;
    key = {24'd0, line_address[39:4], 4'd0} ^ memory_seed;
    return {mix64(key ^ 64'h5555_0000_0000_0001), mix64(key)};
  endfunction

  // --------------------------------------------------------------------------
  // Handle decode and heap addresses
  // --------------------------------------------------------------------------

  function automatic logic [1:0] handle_bank(logic [31:0] handle);
    return handle[1:0];
  endfunction

  function automatic logic [7:0] handle_set(logic [31:0] handle);
    return handle[9:2];
  endfunction

  function automatic logic [21:0] handle_tag(logic [31:0] handle);
    return handle[31:10];
  endfunction

  function automatic logic [31:0] make_handle(logic [21:0] tag, logic [7:0] set, logic [1:0] bank);
    return {tag, set, bank};
  endfunction

  function automatic bit in_bounds(logic [31:0] handle, bit sampler, heap_config_t heap);
    if (sampler)
      return handle < heap.sampler_count;
    return handle < heap.image_count;
  endfunction

  function automatic logic [39:0] descriptor_address(logic [31:0] handle, bit sampler,
                                                      heap_config_t heap);
    if (sampler)
      return heap.sampler_base + {5'd0, handle, 3'd0};
    return heap.image_base + {4'd0, handle, 4'd0};
  endfunction

  function automatic logic [39:0] line_address(logic [31:0] handle, bit sampler,
                                                heap_config_t heap);
    logic [39:0] address;
    address = descriptor_address(handle, sampler, heap);
    return {address[39:4], 4'd0};
  endfunction

  // Half of the line that holds a sampler descriptor, 0 for an image
  function automatic bit line_half(logic [31:0] handle, bit sampler, heap_config_t heap);
    logic [39:0] address;
    address = descriptor_address(handle, sampler, heap);
    return sampler ? address[3] : 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Unpack
  // --------------------------------------------------------------------------

  function automatic logic [159:0] unpack_image(logic [127:0] packed_image);
    logic [159:0] result;
    logic [20:0]  row_pitch;
    result          = '0;
    row_pitch       = ({7'd0, packed_image[107:94]} + 21'd1) << 6;
    result[47:0]    = {packed_image[39:0], 8'h00};
    result[62:48]   = {1'b0, packed_image[53:40]} + 15'd1;
    result[77:63]   = {1'b0, packed_image[67:54]} + 15'd1;
    result[89:78]   = {1'b0, packed_image[78:68]} + 12'd1;
    result[94:90]   = {1'b0, packed_image[82:79]} + 5'd1;
    result[102:95]  = packed_image[90:83];
    result[105:103] = packed_image[93:91];
    result[125:106] = row_pitch[19:0];
    result[137:126] = packed_image[119:108];
    result[158]     = 1'b0;
    result[159]     = 1'b0;
    return result;
  endfunction

  function automatic logic [159:0] unpack_sampler(logic [63:0] packed_sampler);
    logic [159:0] result;
    logic [11:0]  min_lod;
    logic [11:0]  max_lod;
    logic [2:0]   anisotropy_log2;
    logic [2:0]   compare_function;
    result           = '0;
    min_lod          = packed_sampler[39:28];
    max_lod          = packed_sampler[51:40];
    anisotropy_log2  = packed_sampler[54:52];
    compare_function = packed_sampler[57:55];
    result[14:0]     = packed_sampler[14:0];
    result[30:15]    = {{3{packed_sampler[27]}}, packed_sampler[27:15]};
    result[42:31]    = min_lod;
    result[54:43]    = (max_lod < min_lod) ? min_lod : max_lod;
    result[59:55]    = (anisotropy_log2 >= 3'd4) ? 5'd16 : (5'd1 << anisotropy_log2);
    result[62:60]    = compare_function;
    result[63]       = compare_function != 3'd0;
    result[69:64]    = packed_sampler[63:58];
    result[158]      = 1'b1;
    result[159]      = 1'b0;
    return result;
  endfunction

  function automatic logic [159:0] null_descriptor(bit sampler);
    logic [159:0] result;
    result      = '0;
    result[159] = 1'b1;
    result[158] = sampler;
    return result;
  endfunction

  // Descriptor a lane must receive for one request
  function automatic logic [159:0] expected_descriptor(logic [31:0] handle, bit sampler,
                                                        heap_config_t heap);
    logic [127:0] line;
    if (!in_bounds(handle, sampler, heap))
      return null_descriptor(sampler);
    line = memory_line(line_address(handle, sampler, heap));
    if (sampler)
      return unpack_sampler(line_half(handle, sampler, heap) ? line[127:64] : line[63:0]);
    return unpack_image(line);
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Bits a write can set in each register; 0 for read-only and unmapped words
  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address)
      REG_IMAGE_BASE_LO:   return 32'hFFFF_FFF0;
      REG_IMAGE_BASE_HI:   return 32'h0000_00FF;
      REG_IMAGE_COUNT:     return 32'hFFFF_FFFF;
      REG_SAMPLER_BASE_LO: return 32'hFFFF_FFF8;
      REG_SAMPLER_BASE_HI: return 32'h0000_00FF;
      REG_SAMPLER_COUNT:   return 32'hFFFF_FFFF;
      default:             return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] config_register(heap_config_t heap, logic [11:0] address);
    case (address)
      REG_IMAGE_BASE_LO:   return heap.image_base[31:0];
      REG_IMAGE_BASE_HI:   return {24'd0, heap.image_base[39:32]};
      REG_IMAGE_COUNT:     return heap.image_count;
      REG_SAMPLER_BASE_LO: return heap.sampler_base[31:0];
      REG_SAMPLER_BASE_HI: return {24'd0, heap.sampler_base[39:32]};
      REG_SAMPLER_COUNT:   return heap.sampler_count;
      default:             return 32'd0;
    endcase
  endfunction

  // Register model after a write with byte strobes
  function automatic heap_config_t config_write(heap_config_t heap, logic [11:0] address,
                                                logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] value;
    mask  = strobe_mask(strobe) & writable_bits(address);
    value = (config_register(heap, address) & ~mask) | (data & mask);
    case (address)
      REG_IMAGE_BASE_LO:   heap.image_base[31:0]    = value;
      REG_IMAGE_BASE_HI:   heap.image_base[39:32]   = value[7:0];
      REG_IMAGE_COUNT:     heap.image_count         = value;
      REG_SAMPLER_BASE_LO: heap.sampler_base[31:0]  = value;
      REG_SAMPLER_BASE_HI: heap.sampler_base[39:32] = value[7:0];
      REG_SAMPLER_COUNT:   heap.sampler_count       = value;
      default: ;
    endcase
    return heap;
  endfunction

endpackage
