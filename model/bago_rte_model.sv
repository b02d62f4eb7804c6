package bago_rte_model;

  typedef bit [7:0] byte_list[$];

  typedef struct {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
  } beat_t;

  typedef beat_t beat_list[$];

  // OPCODES AND CODES
  localparam bit [7:0] OP_WRITE_ONLY    = 8'h0A;
  localparam bit [7:0] OP_READ_REQUEST  = 8'h0C;
  localparam bit [7:0] OP_READ_FIRST    = 8'h0D;
  localparam bit [7:0] OP_READ_MIDDLE   = 8'h0E;
  localparam bit [7:0] OP_READ_LAST     = 8'h0F;
  localparam bit [7:0] OP_READ_ONLY     = 8'h10;
  localparam bit [7:0] OP_ACKNOWLEDGE   = 8'h11;

  localparam bit [7:0] SYNDROME_ACK     = 8'h00;
  localparam bit [7:0] SYNDROME_NAK_SEQ = 8'h60;

  localparam bit [2:0] STATUS_SC = 3'b000;
  localparam bit [2:0] STATUS_UR = 3'b001;
  localparam bit [2:0] STATUS_CA = 3'b100;

  localparam int QP_COUNT = 128;
  localparam int ORT_ENTRIES = 128;
  localparam int REPLAY_BEATS = 1024;

  // RING STATUS
  localparam bit [1:0] RING_OK      = 2'b00;
  localparam bit [1:0] RING_PENDING = 2'b01;
  localparam bit [1:0] RING_BUSY    = 2'b10;
  localparam bit [1:0] RING_ERROR   = 2'b11;

  // SERIAL PSN ARITHMETIC
  function automatic bit psn_at_or_after(bit [23:0] a, bit [23:0] b);
    bit [23:0] difference;
    difference = a - b;
    return difference[23] == 1'b0;
  endfunction

  function automatic bit psn_after(bit [23:0] a, bit [23:0] b);
    return a != b && psn_at_or_after(a, b);
  endfunction

  // RANDOM SOURCE
  // Own generator so that a seed gives the same run on every simulator and netlist.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(word());
    endfunction

    function bit [31:0] word();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(word() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] wide();
      return {word(), word()};
    endfunction
  endclass

  // CRC-32
  function automatic bit [31:0] crc_table_entry(bit [7:0] index);
    bit [31:0] value;
    value = {24'h0, index};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  class crc_engine;
    static bit [31:0] table_value[256];
    static bit        ready = 0;

    static function void build();
      for (int index = 0; index < 256; index++)
        table_value[index] = crc_table_entry(8'(index));
      ready = 1;
    endfunction

    // Byte 4 of the BTH is taken as 0xFF, as the ICRC wants.
    static function bit [31:0] packet(byte_list bytes);
      bit [31:0] crc;
      bit [7:0]  value;
      if (!ready)
        build();
      crc = 0;
      foreach (bytes[index]) begin
        value = (index == 4) ? 8'hFF : bytes[index];
        crc = table_value[(crc ^ {24'h0, value}) & 32'hFF] ^ (crc >> 8);
      end
      return crc;
    endfunction
  endclass

  // BEATS
  function automatic beat_list bytes_to_beats(byte_list bytes);
    beat_list beats;
    beat_t    beat;
    int       lane;
    beat = '{default: '0};
    lane = 0;
    foreach (bytes[index]) begin
      beat.data[8*lane +: 8] = bytes[index];
      beat.keep[lane] = 1'b1;
      lane++;
      if (lane == 32 || index == bytes.size() - 1) begin
        beat.last = (index == bytes.size() - 1);
        beats.push_back(beat);
        beat = '{default: '0};
        lane = 0;
      end
    end
    return beats;
  endfunction

  function automatic void put_word_be(ref byte_list bytes, input int offset, input bit [63:0] value, input int width);
    for (int index = 0; index < width; index++)
      bytes[offset + index] = value[8*(width-1-index) +: 8];
  endfunction

  function automatic void put_dword_le(ref byte_list bytes, input int offset, input bit [31:0] value);
    for (int index = 0; index < 4; index++)
      bytes[offset + index] = value[8*index +: 8];
  endfunction

  function automatic bit [31:0] get_dword_le(byte_list bytes, int offset);
    bit [31:0] value;
    for (int index = 0; index < 4; index++)
      value[8*index +: 8] = (offset + index < bytes.size()) ? bytes[offset + index] : 8'h00;
    return value;
  endfunction

  function automatic bit [63:0] get_word_be(byte_list bytes, int offset, int width);
    bit [63:0] value;
    value = 0;
    for (int index = 0; index < width; index++)
      value = (value << 8) | {56'h0, bytes[offset + index]};
    return value;
  endfunction

  function automatic string hex_bytes(byte_list bytes, int limit = 48);
    string text;
    text = "";
    foreach (bytes[index]) begin
      if (index >= limit) begin
        text = {text, " .."};
        break;
      end
      text = {text, $sformatf("%02x", bytes[index])};
      if (index % 4 == 3)
        text = {text, " "};
    end
    return text;
  endfunction

  // REMOTE MEMORY
  // Both the responder and the model start from this pattern.
  function automatic bit [7:0] memory_pattern(bit [63:0] address);
    bit [63:0] mixed;
    mixed = address * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:40] ^ address[7:0];
  endfunction

  class remote_memory;
    bit [7:0] contents[bit [63:0]];

    function bit [7:0] read_byte(bit [63:0] address);
      if (contents.exists(address))
        return contents[address];
      return memory_pattern(address);
    endfunction

    function void write_byte(bit [63:0] address, bit [7:0] value);
      contents[address] = value;
    endfunction

    function byte_list read_range(bit [63:0] address, int length);
      byte_list bytes;
      for (int index = 0; index < length; index++)
        bytes.push_back(read_byte(address + 64'(index)));
      return bytes;
    endfunction

    function void write_range(bit [63:0] address, byte_list bytes);
      foreach (bytes[index])
        write_byte(address + 64'(index), bytes[index]);
    endfunction

    function void copy_from(remote_memory other);
      contents = other.contents;
    endfunction
  endclass

  // TLP
  class tlp;
    bit [2:0]  format;
    bit [4:0]  tlp_type;
    bit [9:0]  length_dw;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [15:0] requester_id;
    bit [7:0]  tag;
    bit [2:0]  traffic_class;
    bit [1:0]  attributes;   // No Snoop, Relaxed Ordering
    bit [63:0] dword_address;
    byte_list  payload;      // length_dw x 4 bytes from the DW-aligned address
    int        extra_beats;  // payload of a TLP that is not MWr or MRd

    function bit four_dw();
      return format[0];
    endfunction

    function int header_bytes();
      return format[0] ? 16 : 12;
    endfunction

    function bit is_write();
      return (format == 3'b010 || format == 3'b011) && tlp_type == 5'b00000;
    endfunction

    function bit is_read();
      return (format == 3'b000 || format == 3'b001) && tlp_type == 5'b00000;
    endfunction

    function int length_value();
      return (length_dw == 0) ? 1024 : int'(length_dw);
    endfunction

    function byte_list bytes();
      byte_list result;
      bit [31:0] dword0;
      bit [31:0] dword1;
      dword0 = {format, tlp_type, 1'b0, traffic_class, 6'h0, attributes, 2'b00, length_dw};
      dword1 = {requester_id, tag, last_be, first_be};
      repeat (header_bytes()) result.push_back(8'h00);
      put_dword_le(result, 0, dword0);
      put_dword_le(result, 4, dword1);
      if (format[0]) begin
        put_dword_le(result, 8, dword_address[63:32]);
        put_dword_le(result, 12, {dword_address[31:2], 2'b00});
      end else begin
        put_dword_le(result, 8, {dword_address[31:2], 2'b00});
      end
      foreach (payload[index])
        result.push_back(payload[index]);
      return result;
    endfunction

    function beat_list beats();
      return bytes_to_beats(bytes());
    endfunction

    function string describe();
      return $sformatf("%s L=%0d fbe=%b lbe=%b addr=%h tag=%0d tc=%0d attr=%b",
                       is_write() ? "MWr" : is_read() ? "MRd" : "TLP", length_value(), first_be, last_be,
                       dword_address, tag, traffic_class, attributes);
    endfunction
  endclass

  // Byte span of a request, as the parser takes it
  function automatic int lowest_set(bit [3:0] enables);
    for (int index = 0; index < 4; index++)
      if (enables[index])
        return index;
    return 0;
  endfunction

  function automatic int highest_set(bit [3:0] enables);
    for (int index = 3; index >= 0; index--)
      if (enables[index])
        return index;
    return 0;
  endfunction

  function automatic bit first_be_contiguous_single(bit [3:0] enables);
    case (enables)
      4'b0001, 4'b0011, 4'b0111, 4'b1111, 4'b0010, 4'b0110, 4'b1110, 4'b0100, 4'b1100, 4'b1000: return 1;
      default: return 0;
    endcase
  endfunction

  // TLP BUILDERS
  function automatic tlp make_write(bit [63:0] address, byte_list data, bit four_dw, bit [15:0] requester_id = 16'h0100,
                                    bit [7:0] tag = 0);
    tlp        request;
    int        start;
    int        stop;
    int        dwords;
    request = new();
    start = int'(address[1:0]);
    stop = start + data.size() - 1;
    dwords = stop / 4 + 1;
    request.format = four_dw ? 3'b011 : 3'b010;
    request.tlp_type = 0;
    request.length_dw = 10'(dwords);
    request.requester_id = requester_id;
    request.tag = tag;
    request.dword_address = {address[63:2], 2'b00};
    if (dwords == 1) begin
      request.first_be = 4'((4'hF << start) & (4'hF >> (3 - (stop % 4))));
      request.last_be = 0;
    end else begin
      request.first_be = 4'(4'hF << start);
      request.last_be = 4'(4'hF >> (3 - (stop % 4)));
    end
    for (int index = 0; index < dwords * 4; index++)
      request.payload.push_back((index >= start && index <= stop) ? data[index - start] : 8'h00);
    return request;
  endfunction

  function automatic tlp make_read(bit [63:0] address, int length, bit four_dw, bit [15:0] requester_id, bit [7:0] tag);
    tlp request;
    int start;
    int stop;
    int dwords;
    request = new();
    start = int'(address[1:0]);
    stop = start + length - 1;
    dwords = stop / 4 + 1;
    request.format = four_dw ? 3'b001 : 3'b000;
    request.tlp_type = 0;
    request.length_dw = 10'(dwords);
    request.requester_id = requester_id;
    request.tag = tag;
    request.dword_address = {address[63:2], 2'b00};
    if (dwords == 1) begin
      request.first_be = 4'((4'hF << start) & (4'hF >> (3 - (stop % 4))));
      request.last_be = 0;
    end else begin
      request.first_be = 4'(4'hF << start);
      request.last_be = 4'(4'hF >> (3 - (stop % 4)));
    end
    return request;
  endfunction

  // Raw request with the given enables, for the parser's corner cases
  function automatic tlp make_raw(bit write, bit four_dw, bit [63:0] dword_address, int length_dw, bit [3:0] first_be,
                                  bit [3:0] last_be, bit [15:0] requester_id, bit [7:0] tag, random_source source);
    tlp request;
    request = new();
    request.format = {1'b0, write, four_dw};
    request.tlp_type = 0;
    request.length_dw = 10'(length_dw);
    request.first_be = first_be;
    request.last_be = last_be;
    request.requester_id = requester_id;
    request.tag = tag;
    request.dword_address = {dword_address[63:2], 2'b00};
    if (write)
      for (int index = 0; index < request.length_value() * 4; index++)
        request.payload.push_back(8'(source.word()));
    return request;
  endfunction

  // COMPLETIONS
  class completion;
    bit        with_data;
    bit [2:0]  status;
    bit [15:0] completer_id;
    bit [11:0] byte_count;
    bit [15:0] requester_id;
    bit [7:0]  tag;
    bit [2:0]  traffic_class;
    bit [1:0]  attributes;
    bit [6:0]  lower_address;
    int        lane_offset;
    byte_list  data;

    function int length_dw();
      return with_data ? (lane_offset + data.size() + 3) / 4 : 0;
    endfunction

    function byte_list bytes();
      byte_list result;
      bit [31:0] dword0;
      bit [31:0] dword1;
      bit [31:0] dword2;
      dword0 = {with_data ? 3'b010 : 3'b000, 5'b01010, 1'b0, traffic_class, 6'h0, attributes, 2'b00,
                10'(length_dw())};
      dword1 = {completer_id, status, 1'b0, byte_count};
      dword2 = {requester_id, tag, 1'b0, lower_address};
      repeat (12) result.push_back(8'h00);
      put_dword_le(result, 0, dword0);
      put_dword_le(result, 4, dword1);
      put_dword_le(result, 8, dword2);
      if (with_data) begin
        repeat (length_dw() * 4) result.push_back(8'h00);
        foreach (data[index])
          result[12 + lane_offset + index] = data[index];
      end
      return result;
    endfunction

    function string describe();
      return $sformatf("%s status=%b tag=%0d rid=%h tc=%0d attr=%b count=%0d lower=%h dw=%0d",
                       with_data ? "CplD" : "Cpl", status, tag, requester_id, traffic_class, attributes, byte_count,
                       lower_address, length_dw());
    endfunction
  endclass

  // FABRIC PACKETS
  class fabric_packet;
    byte_list  bytes;
    bit [31:0] crc;
    bit [6:0]  local_qp;
    bit [23:0] psn;
    int        psn_count;
    bit        is_read;
    int        index;        // issue order within its QP
    bit        lossy;        // it may have been lost in a fabric FIFO reset
    bit        released;     // its QP went down while it was stored

    function bit [23:0] last_psn();
      return psn + 24'(psn_count - 1);
    endfunction

    function int beats();
      return (bytes.size() + 31) / 32;
    endfunction
  endclass

  function automatic byte_list base_transport_header(bit [7:0] opcode, bit [1:0] pad_count, bit [15:0] pkey,
                                                      bit [23:0] dest_qp, bit ack_request, bit [23:0] psn);
    byte_list header;
    repeat (12) header.push_back(8'h00);
    header[0] = opcode;
    header[1] = {2'b00, pad_count, 4'b0000};
    put_word_be(header, 2, {48'h0, pkey}, 2);
    header[4] = 8'h00;
    put_word_be(header, 5, {40'h0, dest_qp}, 3);
    header[8] = {ack_request, 7'h00};
    put_word_be(header, 9, {40'h0, psn}, 3);
    return header;
  endfunction

  function automatic byte_list request_bytes(bit [7:0] opcode, bit [15:0] pkey, bit [23:0] dest_qp, bit [23:0] psn,
                                            bit [63:0] virtual_address, bit [31:0] rkey, bit [31:0] dma_length,
                                            byte_list payload);
    byte_list packet;
    int       pad;
    pad = (4 - payload.size() % 4) % 4;
    packet = base_transport_header(opcode, 2'(pad), pkey, dest_qp, 1'b1, psn);
    repeat (16) packet.push_back(8'h00);
    put_word_be(packet, 12, virtual_address, 8);
    put_word_be(packet, 20, {32'h0, rkey}, 4);
    put_word_be(packet, 24, {32'h0, dma_length}, 4);
    foreach (payload[index])
      packet.push_back(payload[index]);
    repeat (pad) packet.push_back(8'h00);
    return packet;
  endfunction

  function automatic byte_list acknowledge_bytes(bit [23:0] qp, bit [23:0] psn, bit [7:0] syndrome);
    byte_list packet;
    packet = base_transport_header(OP_ACKNOWLEDGE, 2'b00, 16'hFFFF, qp, 1'b0, psn);
    packet.push_back(syndrome);
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    packet.push_back(8'h01);
    return packet;
  endfunction

  function automatic byte_list response_bytes(bit [7:0] opcode, bit [23:0] qp, bit [23:0] psn, byte_list payload);
    byte_list packet;
    int       pad;
    pad = (4 - payload.size() % 4) % 4;
    packet = base_transport_header(opcode, 2'(pad), 16'hFFFF, qp, 1'b0, psn);
    if (opcode != OP_READ_MIDDLE) begin
      packet.push_back(SYNDROME_ACK);
      packet.push_back(8'h00);
      packet.push_back(8'h00);
      packet.push_back(8'h01);
    end
    foreach (payload[index])
      packet.push_back(payload[index]);
    repeat (pad) packet.push_back(8'h00);
    return packet;
  endfunction

  // CONFIGURATION STATE
  class window_state;
    bit        enable;
    bit [5:0]  log2_size;
    bit [6:0]  qp;
    bit [63:0] base;
    bit [63:0] offset;
    bit [31:0] tlp_count;
    bit [31:0] byte_count;

    function bit hits(bit [63:0] address);
      bit [63:0] mask;
      if (!enable)
        return 0;
      mask = ~64'h0 << log2_size;
      return (address & mask) == (base & mask);
    endfunction
  endclass

  class qp_state;
    bit        enable;
    bit        error;
    bit [23:0] next_psn;
    bit [31:0] bytes_sent;
    bit [31:0] rkey;
    bit [23:0] dest_qp;
    bit [4:0]  read_limit;
    bit [63:0] remote_base;
    int        outstanding;
    bit [23:0] last_acked;
    bit [23:0] rewind_psn;
    int        retry_count;

    function bit active();
      return enable && !error;
    endfunction

    function int limit();
      return (read_limit == 0) ? 16 : int'(read_limit);
    endfunction
  endclass

  // One outstanding READ as the ORT holds it, with the completions it will give
  class read_record;
    bit [6:0]  qp;
    bit [23:0] first_psn;
    int        psn_count;
    int        received;
    bit [15:0] requester_id;
    bit [7:0]  tag;
    bit [2:0]  traffic_class;
    bit [1:0]  attributes;
    int        byte_length;
    int        lead;
    bit [6:0]  lower_address;
    bit [63:0] virtual_address;
    int        dma_length;
    byte_list  data;          // bytes the host asked for
    int        delivered;
    bit        done;

    function bit [23:0] expected_psn();
      return first_psn + 24'(received);
    endfunction

    function bit [23:0] last_psn();
      return first_psn + 24'(psn_count - 1);
    endfunction

    function int payload_bytes(int response);
      return (response < psn_count - 1) ? 256 : dma_length - 256 * (psn_count - 1);
    endfunction

    function bit [7:0] opcode(int response);
      if (psn_count == 1)
        return OP_READ_ONLY;
      if (response == 0)
        return OP_READ_FIRST;
      if (response == psn_count - 1)
        return OP_READ_LAST;
      return OP_READ_MIDDLE;
    endfunction

    // Completion of response k, given the bytes that earlier CplDs delivered
    function completion data_completion(int response, int delivered_before, bit [15:0] completer_id);
      completion result;
      int        count;
      int        start;
      result = new();
      result.with_data = 1;
      result.status = STATUS_SC;
      result.completer_id = completer_id;
      result.requester_id = requester_id;
      result.tag = tag;
      result.traffic_class = traffic_class;
      result.attributes = attributes;
      result.byte_count = 12'(byte_length - delivered_before);
      result.lower_address = (response == 0) ? lower_address : 7'(lower_address - 7'(lead));
      result.lane_offset = (response == 0) ? int'(lower_address[1:0]) : 0;
      count = payload_bytes(response) - ((response == 0) ? lead : 0);
      start = delivered_before;
      for (int index = 0; index < count; index++)
        result.data.push_back(data[start + index]);
      return result;
    endfunction

    function completion abort_completion(int responses_before, int delivered_before, bit [15:0] completer_id);
      completion result;
      result = new();
      result.with_data = 0;
      result.status = STATUS_CA;
      result.completer_id = completer_id;
      result.requester_id = requester_id;
      result.tag = tag;
      result.traffic_class = traffic_class;
      result.attributes = attributes;
      result.byte_count = 12'(byte_length - delivered_before);
      result.lower_address = (responses_before == 0) ? lower_address : 7'(lower_address - 7'(lead));
      result.lane_offset = 0;
      return result;
    endfunction
  endclass

  // Outcome of one TLP
  typedef enum {
    OUTCOME_UNSUPPORTED,
    OUTCOME_NONCONTIGUOUS,
    OUTCOME_WRITE_OVERSIZE,
    OUTCOME_WRITE_NO_TARGET,
    OUTCOME_READ_UR,
    OUTCOME_READ_CA,
    OUTCOME_WRITE,
    OUTCOME_READ
  } outcome_e;

  class prediction;
    outcome_e     outcome;
    fabric_packet packet;
    completion    error_completion;
    read_record   read;
  endclass

  // Reaction to one packet on mac_rx
  typedef enum {
    RX_DROPPED_ERROR,
    RX_UNEXPECTED,
    RX_ACK,
    RX_NAK,
    RX_FATAL,
    RX_ACCEPTED,
    RX_DUPLICATE,
    RX_LOST
  } rx_outcome_e;

  class resend_request;
    bit [6:0]  qp;
    bit [23:0] psn;
  endclass

  class rx_reaction;
    rx_outcome_e   outcome;
    completion     completions[$];
    read_record    reads[$];        // read of each completion
    resend_request resend;          // null when none is requested
    bit            qp_failed;
    bit            fenced;
  endclass

  // THE MODEL
  class bago_model;
    int            windows;
    window_state   window[16];
    qp_state       qp[QP_COUNT];
    remote_memory  memory;
    read_record    ort[$];           // outstanding READs, oldest first
    fabric_packet  sent[QP_COUNT][$]; // request packets of each QP, in issue order
    fabric_packet  cut[QP_COUNT][$];  // packets a resend cut short by its QP going down may still send
    int            packet_serial[QP_COUNT];

    // Global registers
    bit [23:0]     ack_timeout;
    bit [2:0]      retry_limit;
    bit [15:0]     completer_id;
    bit [15:0]     pkey;
    bit [31:0]     scratch;

    // Counters
    bit [3:0]      parser_status;
    bit [31:0]     parser_count[1:5];
    bit [31:0]     rx_count[0:6];

    function new(int window_count);
      windows = window_count;
      memory = new();
      for (int index = 0; index < 16; index++)
        window[index] = new();
      for (int index = 0; index < QP_COUNT; index++)
        qp[index] = new();
      core_reset();
      scratch = 0;
    endfunction

    // State after a core reset: fields in macros keep their values.
    function void core_reset();
      ack_timeout = 24'd4096;
      retry_limit = 3'd7;
      completer_id = 16'h0000;
      pkey = 16'hFFFF;
      parser_status = 0;
      for (int index = 1; index <= 5; index++)
        parser_count[index] = 0;
      for (int index = 0; index <= 6; index++)
        rx_count[index] = 0;
      for (int index = 0; index < 16; index++) begin
        window[index].enable = 0;
        window[index].tlp_count = 0;
        window[index].byte_count = 0;
      end
      for (int index = 0; index < QP_COUNT; index++) begin
        qp[index].enable = 0;
        qp[index].error = 0;
        qp[index].outstanding = 0;
        sent[index].delete();
        cut[index].delete();
      end
      ort.delete();
    endfunction

    // A ring reset clears the ring node only.
    function void ring_reset();
      scratch = 0;
    endfunction

    // REGISTERS
    function bit register_exists(bit [15:0] address);
      int offset;
      if (address <= 16'h0002)
        return 1;
      if (address >= 16'h1000 && address <= 16'h1005)
        return 1;
      if (address >= 16'h2000 && address < 16'h2800) begin
        offset = int'(address - 16'h2000);
        return (offset / 16) < windows && (offset % 16) <= 6;
      end
      if (address >= 16'h2800 && address <= 16'h2805)
        return 1;
      if (address >= 16'h3000 && address < 16'h3800)
        return (address[3:0] <= 7);
      if (address >= 16'h4000 && address < 16'h4800)
        return (address[3:0] <= 2);
      if (address >= 16'h4800 && address <= 16'h4806)
        return 1;
      if (address >= 16'h5000 && address < 16'h5080)
        return 1;
      return 0;
    endfunction

    // Value of a register; the read-only status words of 0x1004 and 0x1005 and
    // the ring-local status are given by the bench.
    function bit [31:0] read_register(bit [15:0] address);
      int       offset;
      int       index;
      qp_state  entry;
      if (address == 16'h0000)
        return 32'h5254_0001;
      if (address == 16'h0001)
        return scratch;
      case (address)
        16'h1000: return {8'h0, ack_timeout};
        16'h1001: return {29'h0, retry_limit};
        16'h1002: return {16'h0, completer_id};
        16'h1003: return {16'h0, pkey};
        16'h2800: return {28'h0, parser_status};
        16'h2801, 16'h2802, 16'h2803, 16'h2804, 16'h2805: return parser_count[int'(address - 16'h2800)];
        default: ;
      endcase
      if (address >= 16'h2000 && address < 16'h2800) begin
        offset = int'(address - 16'h2000);
        index = offset / 16;
        case (offset % 16)
          0: return {9'h0, window[index].qp, 2'b00, window[index].log2_size, 7'h0, window[index].enable};
          1: return window[index].base[31:0];
          2: return window[index].base[63:32];
          3: return window[index].offset[31:0];
          4: return window[index].offset[63:32];
          5: return window[index].tlp_count;
          6: return window[index].byte_count;
          default: return 0;
        endcase
      end
      if (address >= 16'h3000 && address < 16'h3800) begin
        entry = qp[int'(address[10:4])];
        case (address[3:0])
          0: return {8'h0, entry.next_psn};
          1: return entry.bytes_sent;
          2: return entry.rkey;
          3: return {8'h0, entry.dest_qp};
          4: return {27'h0, entry.read_limit};
          5: return {entry.remote_base[31:12], 12'h0};
          6: return entry.remote_base[63:32];
          7: return 32'(entry.outstanding);
          default: return 0;
        endcase
      end
      if (address >= 16'h4000 && address < 16'h4800) begin
        entry = qp[int'(address[10:4])];
        case (address[3:0])
          0: return {8'h0, entry.last_acked};
          1: return {8'h0, entry.rewind_psn};
          2: return 32'(entry.retry_count);
          default: return 0;
        endcase
      end
      if (address >= 16'h4800 && address <= 16'h4806)
        return rx_count[int'(address - 16'h4800)];
      if (address >= 16'h5000 && address < 16'h5080) begin
        entry = qp[int'(address[6:0])];
        return {30'h0, entry.error, entry.enable};
      end
      return 0;
    endfunction

    // Effects of a write; returns the completions of READs that a disable ends.
    function void write_register(bit [15:0] address, bit [31:0] value, ref completion aborted[$],
                                 ref read_record aborted_reads[$]);
      int       offset;
      int       index;
      qp_state  entry;
      if (address == 16'h0001) begin
        scratch = value;
        return;
      end
      case (address)
        16'h1000: ack_timeout = value[23:0];
        16'h1001: retry_limit = value[2:0];
        16'h1002: completer_id = value[15:0];
        16'h1003: pkey = value[15:0];
        16'h2800: parser_status = parser_status & ~value[3:0];
        16'h2801, 16'h2802, 16'h2803, 16'h2804, 16'h2805: parser_count[int'(address - 16'h2800)] = 0;
        default: ;
      endcase
      if (address >= 16'h2000 && address < 16'h2800) begin
        offset = int'(address - 16'h2000);
        index = offset / 16;
        if (index >= windows)
          return;
        case (offset % 16)
          0: begin
            window[index].enable = value[0];
            window[index].log2_size = value[13:8];
            window[index].qp = value[22:16];
          end
          1: window[index].base[31:0] = value;
          2: window[index].base[63:32] = value;
          3: window[index].offset[31:0] = value;
          4: window[index].offset[63:32] = value;
          5: window[index].tlp_count = 0;
          6: window[index].byte_count = 0;
          default: ;
        endcase
      end
      if (address >= 16'h3000 && address < 16'h3800) begin
        entry = qp[int'(address[10:4])];
        case (address[3:0])
          0: entry.next_psn = value[23:0];
          1: entry.bytes_sent = value;
          2: entry.rkey = value;
          3: entry.dest_qp = value[23:0];
          4: entry.read_limit = value[4:0];
          5: entry.remote_base[31:12] = value[31:12];
          6: entry.remote_base[63:32] = value;
          7: entry.outstanding = int'(value[4:0]);
          default: ;
        endcase
        entry.remote_base[11:0] = 0;
      end
      if (address >= 16'h4000 && address < 16'h4800) begin
        entry = qp[int'(address[10:4])];
        case (address[3:0])
          0: entry.last_acked = value[23:0];
          1: entry.rewind_psn = value[23:0];
          2: entry.retry_count = int'(value[2:0]);
          default: ;
        endcase
      end
      if (address >= 16'h4800 && address <= 16'h4806)
        rx_count[int'(address - 16'h4800)] = 0;
      if (address >= 16'h5000 && address < 16'h5080) begin
        index = int'(address[6:0]);
        entry = qp[index];
        if (value[1])
          entry.error = 0;
        if (entry.enable && !value[0] && !entry.error)
          qp_down(7'(index), aborted, aborted_reads);
        entry.enable = value[0];
      end
    endfunction

    // TLP PREDICTION
    function prediction accept_tlp(tlp request);
      prediction result;
      int        length;
      int        start;
      int        stop;
      int        length_value;
      bit [63:0] address;
      int        hit;
      qp_state   entry;
      bit [63:0] translated;
      bit [63:0] in_window;
      byte_list  payload;

      result = new();
      length_value = request.length_value();

      if (!request.is_write() && !request.is_read()) begin
        result.outcome = OUTCOME_UNSUPPORTED;
        parser_count[2]++;
        parser_status[1] = 1;
        return result;
      end

      start = lowest_set(request.first_be);
      if (length_value == 1)
        stop = highest_set(request.first_be);
      else
        stop = (length_value - 1) * 4 + highest_set(request.last_be);
      length = stop - start + 1;
      address = request.dword_address + 64'(start);

      if (request.is_write()) begin
        if (length_value == 1 ? !first_be_contiguous_single(request.first_be)
            : !((request.first_be inside {4'b1000, 4'b1100, 4'b1110, 4'b1111}) &&
                (request.last_be inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))) begin
          result.outcome = OUTCOME_NONCONTIGUOUS;
          parser_count[1]++;
          parser_status[0] = 1;
          return result;
        end
        if (length_value > 64) begin
          result.outcome = OUTCOME_WRITE_OVERSIZE;
          parser_status[3] = 1;
          return result;
        end
      end else begin
        if (length_value == 1 && request.first_be == 0)
          length = 1;
        if (length_value > 128) begin
          result.outcome = OUTCOME_READ_UR;
          parser_count[4]++;
          parser_status[3] = 1;
          result.error_completion = error_completion(request, STATUS_UR, length, address);
          return result;
        end
      end

      hit = -1;
      for (int index = 0; index < windows; index++)
        if (hit < 0 && window[index].hits(address))
          hit = index;

      if (hit < 0) begin
        if (request.is_write()) begin
          result.outcome = OUTCOME_WRITE_NO_TARGET;
          parser_count[3]++;
          parser_status[2] = 1;
        end else begin
          result.outcome = OUTCOME_READ_UR;
          parser_count[4]++;
          result.error_completion = error_completion(request, STATUS_UR, length, address);
        end
        return result;
      end

      window[hit].tlp_count++;
      window[hit].byte_count += 32'(length);
      entry = qp[window[hit].qp];

      if (!entry.active()) begin
        if (request.is_write()) begin
          result.outcome = OUTCOME_WRITE_NO_TARGET;
          parser_count[3]++;
          parser_status[2] = 1;
        end else begin
          result.outcome = OUTCOME_READ_CA;
          parser_count[5]++;
          result.error_completion = error_completion(request, STATUS_CA, length, address);
        end
        return result;
      end

      in_window = address & ~(~64'h0 << window[hit].log2_size);
      translated = entry.remote_base + window[hit].offset + in_window;
      result.packet = new();
      result.packet.local_qp = window[hit].qp;
      result.packet.psn = entry.next_psn;
      result.packet.index = packet_serial[window[hit].qp]++;

      if (request.is_write()) begin
        for (int index = 0; index < length; index++)
          payload.push_back(request.payload[start + index]);
        result.outcome = OUTCOME_WRITE;
        result.packet.is_read = 0;
        result.packet.psn_count = 1;
        result.packet.bytes = request_bytes(OP_WRITE_ONLY, pkey, entry.dest_qp, entry.next_psn, translated, entry.rkey,
                                            32'(length), payload);
        memory.write_range(translated, payload);
        entry.next_psn += 1;
        entry.bytes_sent += 32'(length);
      end else begin
        read_record read;
        read = new();
        read.qp = window[hit].qp;
        read.first_psn = entry.next_psn;
        read.requester_id = request.requester_id;
        read.tag = request.tag;
        read.traffic_class = request.traffic_class;
        read.attributes = request.attributes;
        read.byte_length = length;

        // A READ whose bytes run past 256 from the DW start takes the
        // 64-byte lead, which keeps every CplD within 64 DWs.
        read.lead = (int'(address[1:0]) + length > 256) ? int'(address[5:0]) : 0;
        read.dma_length = length + read.lead;
        read.psn_count = (read.dma_length + 255) / 256;
        read.lower_address = address[6:0];
        read.virtual_address = translated - 64'(read.lead);
        read.data = memory.read_range(translated, length);
        read.received = 0;
        read.delivered = 0;
        result.outcome = OUTCOME_READ;
        result.read = read;
        result.packet.is_read = 1;
        result.packet.psn_count = read.psn_count;
        result.packet.bytes = request_bytes(OP_READ_REQUEST, pkey, entry.dest_qp, entry.next_psn,
                                            read.virtual_address, entry.rkey, 32'(read.dma_length), payload);
        entry.next_psn += 24'(read.psn_count);
        entry.outstanding++;
        ort.push_back(read);
      end
      result.packet.crc = crc_engine::packet(result.packet.bytes);
      sent[window[hit].qp].push_back(result.packet);
      return result;
    endfunction

    function completion error_completion(tlp request, bit [2:0] status, int length, bit [63:0] address);
      completion result;
      result = new();
      result.with_data = 0;
      result.status = status;
      result.completer_id = completer_id;
      result.requester_id = request.requester_id;
      result.tag = request.tag;
      result.traffic_class = request.traffic_class;
      result.attributes = request.attributes;
      result.byte_count = 12'(length);
      result.lower_address = address[6:0];
      result.lane_offset = 0;
      return result;
    endfunction

    // ACK SIDE
    function read_record oldest_read(bit [6:0] number);
      foreach (ort[index])
        if (ort[index].qp == number && !ort[index].done)
          return ort[index];
      return null;
    endfunction

    function void advance_ack(qp_state entry, bit [23:0] psn);
      if (psn_after(psn, entry.last_acked)) begin
        entry.last_acked = psn;
        entry.retry_count = 0;
      end
    endfunction

    // A resend request as the ack pipe raises it; slot_free tells whether the
    // replay slot takes it.
    function void request_resend(bit [6:0] number, bit [23:0] psn, bit slot_free, rx_reaction reaction);
      qp_state entry;
      entry = qp[number];
      if (!slot_free) begin
        rx_count[2]++;
        return;
      end
      if (entry.retry_count >= int'(retry_limit)) begin
        fail_qp(number, reaction);
        return;
      end
      entry.retry_count++;
      entry.rewind_psn = psn;
      reaction.resend = new();
      reaction.resend.qp = number;
      reaction.resend.psn = psn;
    endfunction

    function void fail_qp(bit [6:0] number, rx_reaction reaction);
      completion  aborted[$];
      read_record aborted_reads[$];
      reaction.qp_failed = 1;
      if (qp[number].error)
        return;
      qp_down(number, aborted, aborted_reads);
      qp[number].error = 1;
      foreach (aborted[index]) begin
        reaction.completions.push_back(aborted[index]);
        reaction.reads.push_back(aborted_reads[index]);
      end
    endfunction

    // Every outstanding READ of the QP ends with a CA. Its packets are
    // released, so each is freed as it becomes the oldest even after the QP
    // is set up again with PSNs that do not acknowledge it.
    function void qp_down(bit [6:0] number, ref completion aborted[$], ref read_record aborted_reads[$]);
      foreach (sent[number][index])
        sent[number][index].released = 1;
      foreach (ort[index]) begin
        if (ort[index].qp == number && !ort[index].done) begin
          aborted.push_back(ort[index].abort_completion(ort[index].received, ort[index].delivered, completer_id));
          aborted_reads.push_back(ort[index]);
          ort[index].done = 1;
          rx_count[6]++;
          qp[number].outstanding--;
        end
      end
      prune_ort();
    endfunction

    function void prune_ort();
      while (ort.size() > 0 && ort[0].done)
        void'(ort.pop_front());
    endfunction

    // One packet arriving on mac_rx, complete. slot_free is the bench's view
    // of the resend slot.
    function rx_reaction receive(byte_list bytes, bit error, bit slot_free);
      rx_reaction  reaction;
      bit [7:0]    opcode;
      bit [23:0]   destination;
      bit [6:0]    number;
      bit [23:0]   psn;
      bit [7:0]    syndrome;
      qp_state     entry;
      read_record  read;
      bit [23:0]   expected;
      int          header;
      int          pad;
      int          payload;
      int          response;

      reaction = new();
      if (error || bytes.size() > 9 * 32) begin
        reaction.outcome = RX_DROPPED_ERROR;
        return reaction;
      end
      reaction.outcome = RX_UNEXPECTED;
      if (bytes.size() < 12) begin
        rx_count[3]++;
        return reaction;
      end
      opcode = bytes[0];
      destination = 24'(get_word_be(bytes, 5, 3));
      number = destination[6:0];
      psn = 24'(get_word_be(bytes, 9, 3));
      if (!(opcode inside {OP_READ_FIRST, OP_READ_MIDDLE, OP_READ_LAST, OP_READ_ONLY, OP_ACKNOWLEDGE}) ||
          destination[23:7] != 0 || !qp[number].active()) begin
        rx_count[3]++;
        return reaction;
      end
      entry = qp[number];
      read = oldest_read(number);

      if (opcode == OP_ACKNOWLEDGE) begin
        if (bytes.size() != 16) begin
          rx_count[3]++;
          return reaction;
        end
        syndrome = bytes[12];
        if (syndrome[7:5] == 3'b000) begin
          reaction.outcome = RX_ACK;
          if (read != null && psn_at_or_after(psn, read.expected_psn())) begin
            reaction.fenced = 1;
            advance_ack(entry, read.expected_psn() - 1);
            request_resend(number, read.expected_psn(), slot_free, reaction);
          end else begin
            advance_ack(entry, psn);
          end
          return reaction;
        end
        if (syndrome[7:5] == 3'b011) begin
          if (syndrome[4:0] == 0) begin
            reaction.outcome = RX_NAK;
            rx_count[4]++;
            if (read != null && psn_at_or_after(psn - 1, read.expected_psn())) begin
              reaction.fenced = 1;
              advance_ack(entry, read.expected_psn() - 1);
              request_resend(number, read.expected_psn(), slot_free, reaction);
            end else begin
              advance_ack(entry, psn - 1);
              request_resend(number, psn, slot_free, reaction);
            end
          end else begin
            reaction.outcome = RX_FATAL;
            rx_count[5]++;
            fail_qp(number, reaction);
          end
          return reaction;
        end
        rx_count[3]++;
        return reaction;
      end

      // READ response
      if (read == null) begin
        rx_count[3]++;
        return reaction;
      end
      expected = read.expected_psn();
      if (psn != expected) begin
        if (psn_after(expected, psn)) begin
          reaction.outcome = RX_DUPLICATE;
          rx_count[0]++;
        end else begin
          reaction.outcome = RX_LOST;
          rx_count[1]++;
          advance_ack(entry, expected - 1);
          request_resend(number, expected, slot_free, reaction);
        end
        return reaction;
      end
      response = read.received;
      header = (opcode == OP_READ_MIDDLE) ? 12 : 16;
      pad = int'(bytes[1][5:4]);
      payload = bytes.size() - header - pad;
      if (opcode != read.opcode(response) ||
          ((opcode == OP_READ_FIRST || opcode == OP_READ_MIDDLE) && payload != 256)) begin
        rx_count[3]++;
        return reaction;
      end
      reaction.outcome = RX_ACCEPTED;
      advance_ack(entry, expected);
      reaction.completions.push_back(read.data_completion(response, read.delivered, completer_id));
      reaction.reads.push_back(read);
      read.delivered += read.payload_bytes(response) - ((response == 0) ? read.lead : 0);
      read.received++;
      if (read.received == read.psn_count) begin
        read.done = 1;
        entry.outstanding--;
        prune_ort();
      end
      return reaction;
    endfunction

    // A timeout of the oldest stored packet's QP; slot_free as above.
    function rx_reaction timeout(bit [6:0] number);
      rx_reaction reaction;
      reaction = new();
      request_resend(number, qp[number].last_acked + 1, 1'b1, reaction);
      return reaction;
    endfunction

    // STORED PACKETS
    // Packets still stored in the replay buffer, oldest first, as freeing in
    // order leaves them once the acknowledgements are in. A released packet
    // is judged by its release, never by the PSNs its QP has now.
    function bit freed(fabric_packet packet);
      qp_state entry;
      entry = qp[packet.local_qp];
      return packet.released || !entry.active() || psn_at_or_after(entry.last_acked, packet.last_psn());
    endfunction

    // A packet stays stored while it or any packet before it is not freed.
    function bit stored(ref fabric_packet order[$], fabric_packet packet);
      bit holding;
      holding = 0;
      foreach (order[index]) begin
        holding |= !freed(order[index]);
        if (order[index] == packet)
          return holding;
      end
      return 0;
    endfunction

    function int stored_beats(ref fabric_packet order[$]);
      int  beats;
      bit  holding;
      beats = 0;
      holding = 0;
      foreach (order[index]) begin
        if (!holding && freed(order[index]))
          continue;
        holding = 1;
        beats += order[index].beats();
      end
      return beats;
    endfunction

    // RESEND CUT SHORT BY ITS QP GOING DOWN
    // Once the QP of a resend is down, no packet whose header the scan reads
    // after that is sent, and a packet whose header it had read is sent
    // whole. How far the scan had come is not seen here, so the caller gives
    // the most packets the TX path can hold ahead of it. They are the stored
    // ones from index first on, and they can only leave in that order.
    function void cut_resend(bit [6:0] number, int first, int count, ref fabric_packet order[$]);
      cut[number].delete();
      for (int index = first; index < sent[number].size() && cut[number].size() < count; index++)
        if (sent[number][index].released && stored(order, sent[number][index]))
          cut[number].push_back(sent[number][index]);
    endfunction

    // The packet of the cut resend that a copy on mac_tx repeats, or null.
    // The scan skips a packet of the cut only when it has been freed, so none
    // of the cut before the copy may still be stored.
    function fabric_packet cut_copy(bit [6:0] number, byte_list bytes, bit [31:0] crc, ref fabric_packet order[$]);
      fabric_packet packet;
      foreach (cut[number][position])
        if (cut[number][position].bytes == bytes && cut[number][position].crc == crc) begin
          for (int earlier = 0; earlier < position; earlier++)
            if (stored(order, cut[number][earlier]))
              return null;
          packet = cut[number][position];
          for (int taken = 0; taken <= position; taken++)
            void'(cut[number].pop_front());
          return packet;
        end
      return null;
    endfunction
  endclass

endpackage
