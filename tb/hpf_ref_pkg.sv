// ============================================================================
// hpf_ref_pkg.sv : bench reference of hash, splice and lookup
// ============================================================================
package hpf_ref_pkg;

  typedef byte unsigned byte_queue_t[$];

  // Hash constants
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT           = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_XOR_OUT        = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_CHECK          = 32'hE3069283;

  // Record fields
  localparam logic [63:0] RECORD_LANE_MASK = 64'h0000_0000_000C_0000;

  // One issued window
  typedef struct packed {
    logic [63:0] bytes;
    logic [31:0] seq;
    logic        spliced;
    logic [15:0] offset;
  } window_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64* keeps every run repeatable under any simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic byte_queue_t random_bytes(input int count);
    byte_queue_t result;
    for (int i = 0; i < count; i++) begin
      result.push_back(8'(random32()));
    end
    return result;
  endfunction

  // ==========================================================================
  // CRC-32C
  // ==========================================================================

  function automatic logic [31:0] crc32c_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ CRC_POLY_REFLECTED) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32c_string(input string text);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32c_update(crc, text[i]);
    end
    return crc ^ CRC_XOR_OUT;
  endfunction

  // Window already masked, byte 0 on bits [7:0]
  function automatic logic [31:0] window_hash(input logic [63:0] window);
    logic [31:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < 8; i++) begin
      crc = crc32c_update(crc, window[8*i +: 8]);
    end
    return crc ^ CRC_XOR_OUT;
  endfunction

  // ==========================================================================
  // Hash fields and lookup
  // ==========================================================================

  function automatic logic [3:0] hash_bank(input logic [31:0] hash);
    return hash[3:0];
  endfunction

  function automatic logic [6:0] hash_word(input logic [31:0] hash);
    return hash[10:4];
  endfunction

  function automatic logic [63:0] hash_bits(input logic [31:0] hash);
    logic [63:0] bits;
    bits = '0;
    bits[hash[16:11]] = 1'b1;
    bits[hash[22:17]] = 1'b1;
    bits[hash[28:23]] = 1'b1;
    return bits;
  endfunction

  function automatic bit bloom_hit(input logic [63:0] word, input logic [31:0] hash);
    return word[hash[16:11]] & word[hash[22:17]] & word[hash[28:23]];
  endfunction

  function automatic logic [63:0] make_record(input logic [11:0] flow,
                                              input logic [31:0] seq,
                                              input logic [1:0]  lane,
                                              input logic [31:0] hash,
                                              input logic        spliced);
    return {flow, seq, lane, hash[3:0], hash[10:4], hash[16:11], spliced};
  endfunction

  // ==========================================================================
  // Splice and windows
  // ==========================================================================

  // Windows of one segment, in issue order, for anchor length L
  function automatic void segment_windows(input  byte_queue_t tail,
                                          input  byte_queue_t data,
                                          input  int          anchor_len,
                                          input  logic [31:0] seq,
                                          output window_t     windows[$]);
    byte_queue_t stream;
    int          tail_len;
    int          first;
    window_t     window;

    windows  = {};
    stream   = tail;
    foreach (data[i]) begin
      stream.push_back(data[i]);
    end
    tail_len = tail.size();
    first    = tail_len - (anchor_len - 1);
    if (first < 0) begin
      first = 0;
    end

    for (int p = first; p + anchor_len <= stream.size(); p++) begin
      window.bytes = '0;
      for (int i = 0; i < anchor_len; i++) begin
        window.bytes[8*i +: 8] = stream[p + i];
      end
      window.seq        = seq - 32'(tail_len) + 32'(p);
      window.spliced    = p < tail_len;
      window.offset     = (p < tail_len) ? 16'd0 : 16'(p - tail_len);
      windows.push_back(window);
    end
  endfunction

  // Tail after a segment: the last min(7, |T| + |D|) bytes of T and D
  function automatic byte_queue_t next_tail(input byte_queue_t tail, input byte_queue_t data);
    byte_queue_t stream;
    stream = tail;
    foreach (data[i]) begin
      stream.push_back(data[i]);
    end
    while (stream.size() > 7) begin
      void'(stream.pop_front());
    end
    return stream;
  endfunction

  // Issue cycles of a segment without stalls
  function automatic int issue_cycles(input int length, input int anchor_len);
    if (length < anchor_len) begin
      return 1;
    end
    return 1 + (length - anchor_len + 1 + 7) / 8;
  endfunction

  // ==========================================================================
  // Segment
  // ==========================================================================

  localparam int MODE_EXACT       = 0;
  localparam int MODE_SUBSET      = 1;
  localparam int MODE_ALL_OR_NONE = 2;

  class hpf_segment;
    int          id;
    logic [11:0] flow;
    logic [31:0] seq;
    bit          fin;
    byte_queue_t tail;
    byte_queue_t data;

    // Bench bookkeeping
    int          anchor_len;
    bit          enable;
    int          mode;
    int          expected;
    int          received;
    int          windows;
    int          lane;
    int          barrier;
    longint      first_cycle;
    longint      last_cycle;
    longint      beat_cycle[$];

    function new(input int id_value);
      id          = id_value;
      flow        = '0;
      seq         = '0;
      fin         = 1'b0;
      anchor_len  = 8;
      enable      = 1'b1;
      mode        = MODE_EXACT;
      expected    = 0;
      received    = 0;
      windows     = 0;
      lane        = -1;
      barrier     = 0;
      first_cycle = -1;
      last_cycle  = -1;
    endfunction

    function int beats();
      return (data.size() + 31) / 32;
    endfunction
  endclass

endpackage
