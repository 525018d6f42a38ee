// ============================================================================
// d2d_tb_pkg.sv  Flit, line code and training functions
// ============================================================================

package d2d_tb_pkg;

  localparam int LANES  = 8;
  localparam int GROUPS = 4;
  localparam int UIS    = 16;

  // ==========================================================================
  // Flit fields
  // ==========================================================================

  localparam logic [3:0] TYPE_IDLE   = 4'd0;
  localparam logic [3:0] TYPE_DATA   = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;

  function automatic logic [7:0]  f_seq(input logic [255:0] f);  return f[239:232]; endfunction
  function automatic logic [7:0]  f_ack(input logic [255:0] f);  return f[231:224]; endfunction
  function automatic logic [3:0]  f_type(input logic [255:0] f); return f[223:220]; endfunction
  function automatic logic        f_nak(input logic [255:0] f);  return f[219];     endfunction
  function automatic logic        f_busy(input logic [255:0] f); return f[218];     endfunction
  function automatic logic [15:0] f_crc(input logic [255:0] f);  return f[255:240]; endfunction

  // ==========================================================================
  // CRC-16, polynomial 0x1021, nibble at a time, bit 239 first
  // ==========================================================================

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [3:0] nibble);
    logic [3:0]  index;
    logic [15:0] term;
    index = crc[15:12] ^ nibble;
    case (index)
      4'h0: term = 16'h0000;  4'h1: term = 16'h1021;
      4'h2: term = 16'h2042;  4'h3: term = 16'h3063;
      4'h4: term = 16'h4084;  4'h5: term = 16'h50A5;
      4'h6: term = 16'h60C6;  4'h7: term = 16'h70E7;
      4'h8: term = 16'h8108;  4'h9: term = 16'h9129;
      4'hA: term = 16'hA14A;  4'hB: term = 16'hB16B;
      4'hC: term = 16'hC18C;  4'hD: term = 16'hD1AD;
      4'hE: term = 16'hE1CE;  default: term = 16'hF1EF;
    endcase
    return {crc[11:0], 4'h0} ^ term;
  endfunction

  function automatic logic [15:0] crc16(input logic [239:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 59; i >= 0; i--)
      crc = crc_step(crc, data[4*i +: 4]);
    return crc;
  endfunction

  function automatic logic [255:0] crc_fill(input logic [255:0] f);
    logic [255:0] result;
    result = f;
    result[255:240] = crc16(f[239:0]);
    return result;
  endfunction

  function automatic bit crc_good(input logic [255:0] f);
    return crc16(f[239:0]) == f[255:240];
  endfunction

  // ==========================================================================
  // Line code
  // ==========================================================================

  // Wire levels w0 to w4 of each nibble, as small signed integers
  function automatic int level(input int nibble, input int wire_index);
    int table_levels [16][5];
    table_levels = '{
      '{-2, -1, +1, +1, +1}, '{-1, -2, +1, +1, +1}, '{-1, +1, -2, +1, +1}, '{-1, +1, -1, -1, +2},
      '{-1, +1, -1, +2, -1}, '{-1, +1, +1, -2, +1}, '{-1, +1, +1, +1, -2}, '{-1, +1, +2, -1, -1},
      '{-1, +2, -1, -1, +1}, '{+1, -1, -2, +1, +1}, '{+1, -1, -1, -1, +2}, '{+1, -1, -1, +2, -1},
      '{+1, -1, +1, -2, +1}, '{+1, -1, +1, +1, -2}, '{+1, -1, +2, -1, -1}, '{+2, -1, -1, -1, +1}};
    return table_levels[nibble][wire_index];
  endfunction

  // Comparator outputs c3 to c0 that the specification lists for each nibble
  function automatic logic [3:0] listed_comparators(input int nibble);
    logic [3:0] listed [16];
    listed = '{4'b0000, 4'b0001, 4'b0110, 4'b0010, 4'b0100, 4'b1010, 4'b1100, 4'b1000,
               4'b1110, 4'b0111, 4'b0011, 4'b0101, 4'b1011, 4'b1101, 4'b1001, 4'b1111};
    return listed[nibble];
  endfunction

  function automatic logic [1:0] level_code(input int value);
    case (value)
      1:       return 2'b00;
      2:       return 2'b01;
      -1:      return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic int code_level(input logic [1:0] code);
    case (code)
      2'b00:   return 1;
      2'b01:   return 2;
      2'b10:   return -1;
      default: return -2;
    endcase
  endfunction

  // Ten wire-code bits of one UI, wire w in bits 2w+1:2w
  function automatic logic [9:0] encode_nibble(input logic [3:0] nibble);
    logic [9:0] codes;
    for (int w = 0; w < 5; w++)
      codes[2*w +: 2] = level_code(level(int'(nibble), w));
    return codes;
  endfunction

  // Comparator network on the wire levels of one UI, c0 in bit 0
  function automatic logic [3:0] comparators(input logic [9:0] codes);
    int w [5];
    logic [3:0] c;
    for (int i = 0; i < 5; i++)
      w[i] = code_level(codes[2*i +: 2]);
    c[0] = (w[0] > w[1]);
    c[1] = (w[0] + w[1] > w[2] + w[3]);
    c[2] = (w[0] + w[1] > w[2] + w[4]);
    c[3] = (w[0] + w[1] > w[3] + w[4]);
    return c;
  endfunction

  // Nibble of a valid codeword, or -1
  function automatic int decode_codes(input logic [9:0] codes);
    for (int n = 0; n < 16; n++)
      if (encode_nibble(4'(n)) == codes)
        return n;
    return -1;
  endfunction

  // ==========================================================================
  // Training word
  // ==========================================================================

  function automatic logic [63:0] training_group(input int group, input logic [15:0] count,
                                                 input bit ready, input bit marker_ack);
    logic [63:0] g;
    g = '0;
    g[63:56] = 8'hA7;
    g[55:54] = 2'(group);
    g[53]    = ready;
    g[52]    = marker_ack;
    g[47:32] = count;
    g[31:28] = 4'hF;
    g[25:24] = 2'b11;
    g[23:16] = 8'h5A;
    g[15:0]  = ~count;
    return g;
  endfunction

  function automatic logic [255:0] training_word(input logic [15:0] count, input bit ready,
                                                 input bit marker_ack);
    logic [255:0] w;
    for (int g = 0; g < GROUPS; g++)
      w[64*g +: 64] = training_group(g, count, ready, marker_ack);
    return w;
  endfunction

  function automatic bit is_training(input logic [255:0] w);
    for (int g = 0; g < GROUPS; g++)
      if (w[64*g+56 +: 8] != 8'hA7 || w[64*g+24 +: 8] != 8'hF3)
        return 0;
    return 1;
  endfunction

  // Layout of one group apart from its count relations
  function automatic bit training_layout_good(input logic [63:0] g, input int group);
    return g[63:56] == 8'hA7 && g[55:54] == 2'(group) && g[51:48] == 4'h0 &&
           g[31:28] == 4'hF && g[27:26] == 2'b00 && g[25:24] == 2'b11 &&
           g[23:16] == 8'h5A && g[15:0] == ~g[47:32];
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  class d2d_report;
    static longint cycle    = 0;
    static int     failures = 0;
    static int     notes    = 0;
    static int     kinds [string];

    // Each kind of failure is printed once, with its count at the end. The
    // kind is the message without its numbers.
    static function string kind_of(string message);
      string kind;
      string word;
      bit    number;
      kind   = "";
      word   = "";
      number = 1;
      for (int i = 0; i <= message.len(); i++) begin
        if (i == message.len() || message[i] == " ") begin
          if (!number)
            kind = {kind, " ", word};
          word   = "";
          number = 1;
        end else begin
          word = {word, message.substr(i, i)};
          if (!((message[i] >= "0" && message[i] <= "9") || (message[i] >= "a" && message[i] <= "f") ||
                message[i] == "," || message[i] == "." || message[i] == ")" || message[i] == "(" ||
                message[i] == "-" || message[i] == "/"))
            number = 0;
        end
      end
      return kind;
    endfunction

    static function void fail(string message);
      string kind;
      failures++;
      kind = kind_of(message);
      if (kinds.exists(kind))
        kinds[kind]++;
      else begin
        kinds[kind] = 1;
        if (kinds.num() <= 40)
          $display("BENCH FAIL cycle %0d: %s", cycle, message);
      end
    endfunction

    static function void summary();
      foreach (kinds[kind])
        if (kinds[kind] > 1)
          $display("  %0d times: %s", kinds[kind], kind);
    endfunction

    static function void note(string message);
      notes++;
      if (notes <= 400)
        $display("note cycle %0d: %s", cycle, message);
    endfunction
  endclass

endpackage
