`timescale 1ns/1ps
// Garcinia-CTX bench package

package gctx_tb_pkg;

  // shadow and record sizes
  localparam int REGISTERS = 4096;
  localparam int GROUPS = 256;
  localparam int BANKS = 16;
  localparam int PAGES = 64;
  localparam int STAGES = 12;
  localparam int WORDS_PER_BEAT = 8;
  localparam int FULL_BEATS = 544;
  localparam int FULL_SAVE_LIMIT = 550;
  localparam int FULL_RESTORE_LIMIT = 4160;
  localparam int DRAIN_WAIT_LIMIT = 1024;
  localparam int SAVE_START_LIMIT = 26;
  // The requests fall 4 cycles after the record end. Allow four times that, since the
  // specification gives no count.
  localparam int RELEASE_LIMIT = 16;

  // control register addresses
  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_ERROR = 12'h008;
  localparam bit [11:0] ADDR_BASE_LO = 12'h00C;
  localparam bit [11:0] ADDR_BASE_HI = 12'h010;
  localparam bit [11:0] ADDR_SAVE_LENGTH = 12'h014;
  localparam bit [11:0] ADDR_RESTORE_LENGTH = 12'h018;
  localparam bit [11:0] ADDR_UNSHADOWED = 12'h01C;
  localparam bit [11:0] ADDR_INJECT = 12'h020;
  localparam bit [11:0] ADDR_MAP = 12'h800;

  // command bits
  localparam bit [31:0] COMMAND_SAVE = 32'h1;
  localparam bit [31:0] COMMAND_RESTORE = 32'h2;
  localparam bit [31:0] COMMAND_CLEAR = 32'h4;
  localparam bit [31:0] COMMAND_RELEASE = 32'h8;

  // error bits
  localparam bit [31:0] ERROR_DRAIN_PROTOCOL = 32'h01;
  localparam bit [31:0] ERROR_DRAIN_TIMEOUT = 32'h02;
  localparam bit [31:0] ERROR_PARITY = 32'h04;
  localparam bit [31:0] ERROR_COMMAND = 32'h08;
  localparam bit [31:0] ERROR_MAP = 32'h10;
  localparam bit [31:0] ERROR_ABORT = 32'h20;
  localparam bit [31:0] ERROR_RECORD = 32'h40;

  // status fields
  localparam bit [2:0] STATE_IDLE = 3'd0;
  localparam bit [2:0] STATE_INIT = 3'd1;
  localparam bit [2:0] STATE_DRAIN = 3'd2;
  localparam bit [2:0] STATE_SAVE = 3'd3;
  localparam bit [2:0] STATE_RESTORE = 3'd4;
  localparam bit [2:0] STATE_CLEAR = 3'd5;
  localparam bit [2:0] STATE_RESET = 3'd6;
  localparam int STATUS_HELD = 4;
  localparam int STATUS_BUSY = 5;
  localparam int STATUS_DIRTY = 6;

  // AXI responses
  localparam bit [1:0] RESPONSE_OKAY = 2'b00;
  localparam bit [1:0] RESPONSE_SLVERR = 2'b10;
  localparam int RESPONSE_ANY = -1;

  typedef struct packed {
    bit [15:0] address;
    bit [31:0] data;
  } register_write_t;

  typedef bit [255:0] beat_t;

  // failure log
  int error_count = 0;
  longint cycle = 0;
  int kind_count [string];

  // Print the first three failures of each kind, a kind being the message without its numbers.
  function automatic string failure_kind(string message);
    string kind = "";
    for (int i = 0; i < message.len(); i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, message.substr(i, i)};
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind = failure_kind(message);
    error_count++;
    if (!kind_count.exists(kind))
      kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3)
      $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Use an own generator so that every simulator draws the same sequence.
  class random_source;
    bit [63:0] state = '0;

    function new(longint seed);
      state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // pack words eight to a beat
  function automatic void pack(input bit [31:0] words [$], output beat_t beats [$]);
    beat_t beat;
    beats = {};
    for (int start = 0; start < words.size(); start += WORDS_PER_BEAT) begin
      beat = '0;
      for (int position = 0; position < WORDS_PER_BEAT; position++)
        if (start + position < words.size())
          beat[32*position +: 32] = words[start + position];
      beats.push_back(beat);
    end
  endfunction

  // parse a record of `length` beats into the registers it replays
  function automatic bit parse(input beat_t beats [$], input int length,
                               output register_write_t registers [$]);
    bit [31:0] words [$];
    bit [31:0] header;
    int position;
    registers = {};
    for (int k = 0; k < length && k < beats.size(); k++)
      for (int j = 0; j < WORDS_PER_BEAT; j++)
        words.push_back(beats[k][32*j +: 32]);
    position = 0;
    while (position < words.size()) begin
      header = words[position];
      position++;
      if (header == 0)
        return 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!header[bank])
          continue;
        if (position >= words.size())
          return 1;
        registers.push_back({header[31:20], 4'(bank), words[position]});
        position++;
      end
    end
    return 0;
  endfunction

  // beat that holds the end of a record of `length` beats: its zero header, else the last beat
  function automatic int record_end_beat(input beat_t beats [$], input int length);
    bit [31:0] header;
    int position = 0;
    while (position < length * WORDS_PER_BEAT) begin
      header = beats[position / WORDS_PER_BEAT][32 * (position % WORDS_PER_BEAT) +: 32];
      if (header == 0)
        return position / WORDS_PER_BEAT;
      position += 1 + $countones(header[15:0]);
    end
    return length - 1;
  endfunction

  class gctx_model;
    bit [31:0] data [REGISTERS] = '{default: 0};
    bit parity_bad [REGISTERS] = '{default: 0};
    bit dirty [REGISTERS] = '{default: 0};
    bit [11:0] owner [GROUPS] = '{default: 0};
    bit page_valid [PAGES] = '{default: 0};
    bit [7:0] page_base [PAGES] = '{default: 0};
    bit [10:0] page_bound [PAGES] = '{default: 0};
    int unshadowed = 0;
    bit inject_parity = 0;

    function int index(bit [15:0] address);
      int page = int'(address[15:10]);
      int offset = int'(address[9:0]);
      int shadow_index;
      if (!page_valid[page] || offset >= int'(page_bound[page]))
        return -1;
      shadow_index = int'(page_base[page]) * 16 + offset;
      if (shadow_index >= REGISTERS)
        return -1;
      return shadow_index;
    endfunction

    function int write(bit [15:0] address, bit [31:0] value, bit inject);
      int shadow_index = index(address);
      if (shadow_index < 0) begin
        if (unshadowed < 65535)
          unshadowed++;
        return -1;
      end
      data[shadow_index] = value;
      parity_bad[shadow_index] = inject;
      dirty[shadow_index] = 1;
      owner[shadow_index / 16] = address[15:4];
      return shadow_index;
    endfunction

    function bit [31:0] map_word(int page);
      return {page_valid[page], 7'b0, page_base[page], 5'b0, page_bound[page]};
    endfunction

    function void set_map_word(int page, bit [31:0] word);
      page_valid[page] = word[31];
      page_base[page] = word[23:16];
      page_bound[page] = word[10:0];
    endfunction

    function void clear();
      foreach (dirty[i])
        dirty[i] = 0;
    endfunction

    function int dirty_count();
      int count = 0;
      foreach (dirty[i])
        count += int'(dirty[i]);
      return count;
    endfunction

    function bit any_parity_error();
      foreach (dirty[i])
        if (dirty[i] && parity_bad[i])
          return 1;
      return 0;
    endfunction

    function bit any_dirty();
      return dirty_count() != 0;
    endfunction

    function bit [15:0] group_mask(int group);
      bit [15:0] mask;
      for (int bank = 0; bank < BANKS; bank++)
        mask[bank] = dirty[group * BANKS + bank];
      return mask;
    endfunction

    function void record(output bit [31:0] words [$], output bit parity_error);
      bit [15:0] mask;
      bit group_error;
      words = {};
      parity_error = 0;
      for (int group = 0; group < GROUPS; group++) begin
        mask = group_mask(group);
        if (mask == 0)
          continue;
        group_error = 0;
        for (int bank = 0; bank < BANKS; bank++)
          if (mask[bank] && parity_bad[group * BANKS + bank])
            group_error = 1;
        parity_error |= group_error;
        words.push_back({owner[group], 3'b0, group_error, mask});
        for (int bank = 0; bank < BANKS; bank++)
          if (mask[bank])
            words.push_back(data[group * BANKS + bank]);
      end
    endfunction

    function void save(output beat_t beats [$], output bit parity_error);
      bit [31:0] words [$];
      record(words, parity_error);
      pack(words, beats);
    endfunction

    // Restored writes take fresh parity, inverted while INJECT is set, like intake writes.
    function bit restore(input beat_t beats [$], input int length,
                         output register_write_t registers [$]);
      bit record_error;
      registers = {};
      if (length == 0)
        return 0;
      clear();
      record_error = parse(beats, length, registers);
      foreach (registers[i])
        void'(write(registers[i].address, registers[i].data, inject_parity));
      return record_error;
    endfunction
  endclass

endpackage
