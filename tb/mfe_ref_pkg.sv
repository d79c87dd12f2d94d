// ============================================================================
// mfe_ref_pkg.sv
// Reference model of the memory front end
// ============================================================================

package mfe_ref_pkg;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] OKAY          = 2'b00;
  localparam logic [1:0] CORRECTED     = 2'b01;
  localparam logic [1:0] UNCORRECTABLE = 2'b10;
  localparam logic [1:0] DECERR        = 2'b11;

  localparam logic [1:0] KIND_NONE          = 2'b00;
  localparam logic [1:0] KIND_CORRECTED     = 2'b01;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'b10;
  localparam logic [1:0] KIND_ADDRESS       = 2'b11;

  localparam int WINDOW_FLASH    = 0;
  localparam int WINDOW_RAM      = 1;
  localparam int WINDOW_UNMAPPED = -1;

  localparam logic [31:0] FLASH_BASE = 32'h1000_0000;
  localparam logic [31:0] RAM_BASE   = 32'h2000_0000;
  localparam logic [31:0] WINDOW_SIZE = 32'h0000_4000;

  localparam logic [31:0] ID_VALUE = 32'h4B57_0100;

  localparam int ROB_BEATS = 16;

  // A first beat is accepted only while at most this many beats are held
  localparam int FIRST_BEAT_LIMIT = 12;

  // Header queue entries of a bank, as set in Kittiwake-MFE Specification
  // section 8.4; the interface gives each bank this many credits
  localparam int HDR_DEPTH = 48;

  typedef enum int {WINDOW_OPEN, WINDOW_CLOSED, WINDOW_EITHER} window_state_e;

  // Register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_HASH_FLASH  = 12'h004;
  localparam logic [11:0] REG_HASH_RAM    = 12'h008;
  localparam logic [11:0] REG_INJ_CTRL    = 12'h00C;
  localparam logic [11:0] REG_INJ_DATA    = 12'h010;
  localparam logic [11:0] REG_INJ_CHECK   = 12'h014;
  localparam logic [11:0] REG_SAFETY      = 12'h018;
  localparam logic [11:0] REG_ECC_LOG0    = 12'h020;
  localparam logic [11:0] REG_ECC_COUNT   = 12'h030;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_BIST_FAIL0  = 12'h048;
  localparam logic [11:0] REG_PWR_STATUS  = 12'h060;
  localparam logic [11:0] REG_PWR_CTRL    = 12'h064;

  localparam logic [6:0] INJ_ADDR    = 7'h10;
  localparam logic [6:0] INJ_DECODER = 7'h20;
  localparam logic [6:0] INJ_DECODE  = 7'h40;

  // --------------------------------------------------------------------------
  // SEC-DED code
  // --------------------------------------------------------------------------

  // Columns of data bits 0 to 31, then of address bits 2 to 13
  localparam logic [7:0] COLUMNS [44] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94
  };

  function automatic logic [7:0] address_column(int address_bit);
    return COLUMNS[30 + address_bit];
  endfunction

  // Column of stored bit 0 to 39: data bits, then check bits
  function automatic logic [7:0] stored_column(int stored_bit);
    if (stored_bit < 32) begin
      return COLUMNS[stored_bit];
    end
    return 8'h01 << (stored_bit - 32);
  endfunction

  function automatic logic [7:0] check_byte(logic [31:0] data, logic [13:0] address);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) check ^= COLUMNS[i];
    end
    for (int i = 2; i < 14; i++) begin
      if (address[i]) check ^= address_column(i);
    end
    return check;
  endfunction

  typedef struct packed {
    logic [1:0]  status;
    logic [1:0]  kind;
    logic [7:0]  syndrome;
    logic [31:0] data;
  } granule_read_t;

  // Stored word: check byte in bits 39:32, data in bits 31:0
  function automatic granule_read_t decode_word(logic [39:0] word, logic [13:0] address);
    granule_read_t result;
    logic [7:0] syndrome;
    syndrome = word[39:32] ^ check_byte(word[31:0], address);
    result.syndrome = syndrome;
    result.data = word[31:0];
    result.status = OKAY;
    result.kind = KIND_NONE;
    if (syndrome == 8'h00) return result;

    for (int i = 0; i < 32; i++) begin
      if (syndrome == COLUMNS[i]) begin
        result.status = CORRECTED;
        result.kind = KIND_CORRECTED;
        result.data[i] = ~result.data[i];
        return result;
      end
    end
    if ($countones(syndrome) == 1) begin
      result.status = CORRECTED;
      result.kind = KIND_CORRECTED;
      return result;
    end
    for (int i = 32; i < 44; i++) begin
      if (syndrome == COLUMNS[i]) begin
        result.status = UNCORRECTABLE;
        result.kind = KIND_ADDRESS;
        return result;
      end
    end
    result.status = UNCORRECTABLE;
    result.kind = KIND_UNCORRECTABLE;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  function automatic int window_of(logic [31:0] address);
    if (address >= FLASH_BASE && address < FLASH_BASE + WINDOW_SIZE) return WINDOW_FLASH;
    if (address >= RAM_BASE && address < RAM_BASE + WINDOW_SIZE) return WINDOW_RAM;
    return WINDOW_UNMAPPED;
  endfunction

  function automatic int bank_of(int window, logic [13:0] channel_address, logic [13:6] mask);
    return 2 * window + int'(channel_address[5] ^ (^(channel_address[13:6] & mask)));
  endfunction

  function automatic int row_of(logic [13:0] channel_address);
    return int'({channel_address[13:6], channel_address[4]});
  endfunction

  // Granule location: bank, row, data macro, half
  function automatic int location_of(int bank, logic [13:0] channel_address);
    return bank * 2048 + row_of(channel_address) * 4 + 2 * int'(channel_address[3])
           + int'(channel_address[2]);
  endfunction

  function automatic logic [1:0] more_severe(logic [1:0] first, logic [1:0] second);
    return (first > second) ? first : second;
  endfunction

  // Possible maxima of two sets of statuses, each a mask over the codes
  function automatic logic [3:0] combine_status(logic [3:0] first, logic [3:0] second);
    logic [3:0] result;
    result = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (first[i] && second[j]) result[(i > j) ? i : j] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      OKAY:          return "OKAY";
      CORRECTED:     return "CORRECTED";
      UNCORRECTABLE: return "UNCORRECTABLE";
      DECERR:        return "DECERR";
      default:       return "X";
    endcase
  endfunction

  function automatic string status_set_name(logic [3:0] mask);
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) text = {text, (text == "") ? "" : "|", status_name(2'(i))};
    end
    return (text == "") ? "none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // Granule contents
  // --------------------------------------------------------------------------

  // Up to four stored words that a granule may hold; count 0 means unknown
  typedef struct packed {
    logic [3:0][39:0] words;
    logic [2:0]       count;
  } contents_t;

  function automatic contents_t single_word(logic [39:0] word);
    contents_t result;
    result = '0;
    result.words[0] = word;
    result.count = 3'd1;
    return result;
  endfunction

  function automatic contents_t add_word(contents_t set, logic [39:0] word);
    if (set.count == 0) return set;
    for (int i = 0; i < int'(set.count); i++) begin
      if (set.words[i] == word) return set;
    end
    if (set.count == 3'd4) begin
      set.count = 3'd0;
      return set;
    end
    set.words[set.count] = word;
    set.count = set.count + 3'd1;
    return set;
  endfunction

  function automatic contents_t union_of(contents_t first, contents_t second);
    contents_t result;
    if (first.count == 0 || second.count == 0) return '0;
    result = first;
    for (int i = 0; i < int'(second.count); i++) begin
      result = add_word(result, second.words[i]);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Expected response beat
  // --------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  status_mask;
    bit          low_known;
    logic [31:0] low;
    bit          high_known;
    logic [31:0] high;
  } outcome_t;

  typedef struct {
    int          location;
    contents_t   old_contents;
  } undo_t;

  class mfe_expect;
    int          request;
    logic [31:0] address;
    logic [3:0]  tag;
    bit          write;
    bit          last;
    bit          first;
    bit          complete;
    bit          allow_normal;
    bit          allow_decerr;
    bit          flash;
    bit          contents_unknown;
    bit          cut;
    int          piece_banks[$];
    int          accept_cycle;
    outcome_t    outcomes[$];
    undo_t       undo[$];

    function string describe();
      string text;
      text = $sformatf("request %0d addr 0x%08h tag %0d write %0d last %0d", request, address,
                       tag, write, last);
      if (allow_decerr) text = {text, " DECERR allowed"};
      if (!allow_normal) text = {text, " DECERR only"};
      foreach (outcomes[i]) begin
        text = {text, $sformatf("; %s", status_set_name(outcomes[i].status_mask))};
        if (!write) begin
          text = {text, outcomes[i].high_known ? $sformatf(" %08h", outcomes[i].high) : " ????????"};
          text = {text, outcomes[i].low_known ? $sformatf("_%08h", outcomes[i].low) : "_????????"};
        end
      end
      return text;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class mfe_ref_model;

    // Registers
    logic [13:6] hash_mask [2];
    logic [6:0]  inject_control;
    logic [31:0] inject_data;
    logic [7:0]  inject_check;

    // Storage and window state
    contents_t     memory [8192];
    window_state_e window_now [2];

    // Outstanding response beats, in order
    mfe_expect expected[$];
    int        request_count;

    // Write being assembled
    bit          assembling;
    mfe_expect   write_expect;
    logic [31:0] write_address;
    int          write_beats;
    logic [7:0]  write_strobe [4];
    logic [63:0] write_data [4];
    window_state_e write_window [2];

    // Error events
    logic [31:0] log_value [4];
    bit          log_exact [4];
    logic [31:0] event_values [4][$];
    int          corrected_events;
    int          uncorrectable_events;
    int          total_corrected;
    int          total_uncorrectable;
    bit          events_exact;
    bit          corrected_seen;
    bit          uncorrectable_seen;
    int          decoder_mismatch_beats [4];
    int          decode_mismatch_beats;
    bit          bank_mismatch_seen [4];
    bit          decode_mismatch_seen;

    // Figures
    int          last_latency;
    int          compared_beats;

    // Accesses to granules of unknown contents, whose events are unknown too
    int          unknown_accesses;

    // Pieces that may sit in each bank, from acceptance to their response
    int          bank_pieces [4];
    int          max_bank_pieces [4];

    function new();
      for (int i = 0; i < 8192; i++) memory[i] = '0;
      window_now[0] = WINDOW_OPEN;
      window_now[1] = WINDOW_OPEN;
      request_count = 0;
      total_corrected = 0;
      total_uncorrectable = 0;
      last_latency = 0;
      compared_beats = 0;
      unknown_accesses = 0;
      decode_mismatch_beats = 0;
      for (int b = 0; b < 4; b++) begin
        decoder_mismatch_beats[b] = 0;
        max_bank_pieces[b] = 0;
      end
      clear_core();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void clear_core();
      hash_mask[0] = '0;
      hash_mask[1] = '0;
      inject_control = '0;
      inject_data = '0;
      inject_check = '0;
      expected.delete();
      assembling = 0;
      for (int b = 0; b < 4; b++) bank_pieces[b] = 0;
      clear_events();
      corrected_seen = 0;
      uncorrectable_seen = 0;
      decode_mismatch_seen = 0;
      for (int b = 0; b < 4; b++) bank_mismatch_seen[b] = 0;
    endfunction

    function void clear_events();
      for (int b = 0; b < 4; b++) begin
        log_value[b] = '0;
        log_exact[b] = 1;
        event_values[b].delete();
      end
      corrected_events = 0;
      uncorrectable_events = 0;
      events_exact = 1;
    endfunction

    // Writes in flight at a core reset may or may not have reached the macros
    function void core_reset();
      if (assembling) begin
        finish_write(1);
      end
      foreach (expected[i]) begin
        foreach (expected[i].undo[j]) begin
          memory[expected[i].undo[j].location] =
            union_of(memory[expected[i].undo[j].location], expected[i].undo[j].old_contents);
        end
      end
      clear_core();
    endfunction

    function void forget_bank(int bank);
      for (int i = bank * 2048; i < (bank + 1) * 2048; i++) memory[i] = '0;
    endfunction

    // March C- ends with w0 and r0 on all five macros, so a passing run
    // leaves data 0 and check byte 0 in every granule of the bank
    function void bist_passed(int bank);
      for (int i = bank * 2048; i < (bank + 1) * 2048; i++) memory[i] = single_word(40'h0);
    endfunction

    // Every response still owed by a switched bank may end as DECERR
    function void supply_lost();
      foreach (expected[i]) begin
        if (expected[i].flash) expected[i].allow_decerr = 1;
      end
      if (assembling && window_of(write_address) == WINDOW_FLASH) begin
        write_expect.flash = 1;
        write_expect.cut = 1;
      end
      forget_bank(0);
      forget_bank(1);

      // Only work still owed by a switched bank can raise an event there
      if (flash_owed()) begin
        for (int b = 0; b < 2; b++) log_exact[b] = 0;
        events_exact = 0;
      end
    endfunction

    function bit flash_owed();
      foreach (expected[i]) begin
        if (expected[i].flash) return 1;
      end
      return assembling && window_of(write_address) == WINDOW_FLASH;
    endfunction

    // Used where a test knows that the request was still owed at the loss
    function void require_decerr(int request);
      foreach (expected[i]) begin
        if (expected[i].request == request) begin
          expected[i].allow_normal = 0;
          expected[i].allow_decerr = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    function void record_event(int bank, granule_read_t result, logic [13:0] channel_address);
      logic [31:0] value;
      value = '0;
      value[31] = 1'b1;
      value[30:29] = result.kind;
      value[28] = channel_address[3];
      value[27] = channel_address[2];
      value[24:16] = 9'(row_of(channel_address));
      value[7:0] = result.syndrome;
      event_values[bank].push_back(value);
      log_event(bank, value);
      if (result.kind == KIND_CORRECTED) begin
        corrected_events++;
        total_corrected++;
        corrected_seen = 1;
      end else begin
        uncorrectable_events++;
        total_uncorrectable++;
        uncorrectable_seen = 1;
      end
    endfunction

    // An uncorrectable or address-error entry (bit 30) is held until cleared
    function void log_event(int bank, logic [31:0] value);
      if (!log_value[bank][30]) log_value[bank] = value;
    endfunction

    // At most one event for each beat: the more severe, the lower half on a tie
    function void beat_event(int bank, bit [1:0] present, granule_read_t results [2],
                             logic [13:0] beat_address);
      int half;
      logic [13:0] granule_address;
      if (present == 2'b00) return;
      if (present == 2'b11) begin
        half = (results[1].status > results[0].status) ? 1 : 0;
      end else begin
        half = present[1] ? 1 : 0;
      end
      granule_address = beat_address;
      granule_address[2] = 1'(half);
      record_event(bank, results[half], granule_address);
    endfunction

    function void events_unknown(int bank);
      log_exact[bank] = 0;
      events_exact = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Request beats
    // ------------------------------------------------------------------------

    function window_state_e window_state(int window);
      if (window == WINDOW_UNMAPPED) return WINDOW_CLOSED;
      return window_now[window];
    endfunction

    function logic [39:0] stored_word(int bank, logic [31:0] data, logic [13:0] channel_address);
      logic [13:0] coded_address;
      logic [39:0] word;
      coded_address = channel_address;
      if (inject_control[bank] && (inject_control & INJ_ADDR) != 0) coded_address[6] = ~coded_address[6];
      word = {check_byte(data, coded_address), data};
      if (inject_control[bank]) word ^= {inject_check, inject_data};
      return word;
    endfunction

    // Outcomes of one read beat, and its error event
    function void read_beat(mfe_expect beat, logic [31:0] beat_address, int window);
      logic [13:0] channel_address;
      int bank;
      int location;
      granule_read_t options [2][$];
      bit known [2];
      bit exact;
      bit could_event;
      granule_read_t results [2];
      bit [1:0] present;

      channel_address = beat_address[13:0];
      bank = bank_of(window, channel_address, hash_mask[window]);
      exact = 1;
      could_event = 0;
      for (int h = 0; h < 2; h++) begin
        logic [13:0] granule_address;
        granule_address = channel_address;
        granule_address[2] = 1'(h);
        location = location_of(bank, granule_address);
        known[h] = (memory[location].count != 0);
        if (memory[location].count != 1) exact = 0;
        if (!known[h]) begin
          could_event = 1;
          unknown_accesses++;
        end
        for (int c = 0; c < int'(memory[location].count); c++) begin
          options[h].push_back(decode_word(memory[location].words[c], granule_address));
          if (options[h][c].kind != KIND_NONE) could_event = 1;
        end
      end

      beat.contents_unknown = !(known[0] && known[1]);
      for (int i = 0; i < (known[0] ? options[0].size() : 1); i++) begin
        for (int j = 0; j < (known[1] ? options[1].size() : 1); j++) begin
          outcome_t outcome;
          logic [1:0] floor;
          floor = OKAY;
          if (known[0]) floor = more_severe(floor, options[0][i].status);
          if (known[1]) floor = more_severe(floor, options[1][j].status);
          if (known[0] && known[1]) begin
            outcome.status_mask = 4'b0001 << floor;
          end else begin
            outcome.status_mask = 4'b0111 & ~((4'b0001 << floor) - 4'b0001);
          end
          outcome.low_known = known[0] && options[0][i].status != UNCORRECTABLE;
          outcome.low = known[0] ? options[0][i].data : '0;
          outcome.high_known = known[1] && options[1][j].status != UNCORRECTABLE;
          outcome.high = known[1] ? options[1][j].data : '0;
          beat.outcomes.push_back(outcome);
        end
      end

      if (inject_control & INJ_DECODER) begin
        decoder_mismatch_beats[bank]++;
        bank_mismatch_seen[bank] = 1;
      end

      if (!exact || window_state(window) == WINDOW_EITHER) begin
        if (could_event) events_unknown(bank);
        return;
      end
      present = 2'b00;
      for (int h = 0; h < 2; h++) begin
        results[h] = options[h][0];
        present[h] = (results[h].kind != KIND_NONE);
      end
      beat_event(bank, present, results, channel_address);
    endfunction

    function void accept_beat(logic [31:0] address, bit write, logic [1:0] length,
                              logic [3:0] tag, logic [7:0] strobe, logic [63:0] data, bit last,
                              int cycle);
      if ((inject_control & INJ_DECODE) != 0) begin
        decode_mismatch_beats++;
        decode_mismatch_seen = 1;
      end

      if (assembling) begin
        count_write_piece(write_beats);
        write_strobe[write_beats] = strobe;
        write_data[write_beats] = data;
        write_beats++;
        if (last) finish_write(0);
        return;
      end

      request_count++;
      if (write) begin
        write_expect = new();
        write_expect.request = request_count;
        write_expect.address = address;
        write_expect.tag = tag;
        write_expect.write = 1;
        write_expect.last = 1;
        write_expect.first = 1;
        write_expect.complete = 0;
        write_expect.accept_cycle = cycle;
        expected.push_back(write_expect);
        write_address = address;
        write_beats = 1;
        write_strobe[0] = strobe;
        write_data[0] = data;
        write_window = window_now;
        count_write_piece(0);
        assembling = 1;
        if (last) finish_write(0);
        return;
      end

      for (int k = 0; k <= int'(length); k++) begin
        mfe_expect beat;
        logic [31:0] beat_address;
        int window;
        window_state_e state;
        beat = new();
        beat_address = {address[31:3], 3'b000} + 32'(8 * k);
        window = window_of(beat_address);
        state = window_state(window);
        beat.request = request_count;
        beat.address = beat_address;
        beat.tag = tag;
        beat.write = 0;
        beat.last = (k == int'(length));
        beat.first = (k == 0);
        beat.complete = 1;
        beat.accept_cycle = cycle;
        beat.allow_normal = (state != WINDOW_CLOSED);
        beat.allow_decerr = (state != WINDOW_OPEN);
        beat.flash = (window == WINDOW_FLASH) && beat.allow_normal;
        if (beat.allow_normal) read_beat(beat, beat_address, window);
        if (beat.allow_normal && (k == int'(length) || beat_address[4:3] == 2'b11)) begin
          add_piece(beat, bank_of(window, beat_address[13:0], hash_mask[window]));
        end
        expected.push_back(beat);
      end
    endfunction

    function void add_piece(mfe_expect beat, int bank);
      beat.piece_banks.push_back(bank);
      bank_pieces[bank]++;
      if (bank_pieces[bank] > max_bank_pieces[bank]) max_bank_pieces[bank] = bank_pieces[bank];
    endfunction

    // A write piece reaches its bank from its first beat on
    function void count_write_piece(int k);
      logic [31:0] beat_address;
      int window;
      beat_address = {write_address[31:3], 3'b000} + 32'(8 * k);
      window = window_of(beat_address);
      if (window == WINDOW_UNMAPPED || write_window[window] == WINDOW_CLOSED) return;
      if (k == 0 || beat_address[4:3] == 2'b00) begin
        add_piece(write_expect, bank_of(window, beat_address[13:0], hash_mask[window]));
      end
    endfunction

    // A partial request after a core reset is applied as a possible write.
    // A write cut by a supply loss ends with DECERR alone and leaves the
    // switched banks' contents unknown.
    function void finish_write(bit possible_only);
      logic [3:0] status_mask;
      status_mask = 4'b0001;
      if (write_expect.cut) status_mask = 4'b1000;
      for (int k = 0; k < write_beats && !write_expect.cut; k++) begin
        logic [31:0] beat_address;
        logic [13:0] channel_address;
        int window;
        int bank;
        window_state_e state;
        granule_read_t results [2];
        bit [1:0] present;
        bit exact;
        bit could_event;
        logic [3:0] piece_mask;

        beat_address = {write_address[31:3], 3'b000} + 32'(8 * k);
        window = window_of(beat_address);
        state = (window == WINDOW_UNMAPPED) ? WINDOW_CLOSED : write_window[window];
        if (possible_only && state == WINDOW_OPEN) state = WINDOW_EITHER;
        if (state == WINDOW_CLOSED) begin
          status_mask = combine_status(status_mask, 4'b1000);
          continue;
        end

        if (window == WINDOW_FLASH) write_expect.flash = 1;
        channel_address = beat_address[13:0];
        bank = bank_of(window, channel_address, hash_mask[window]);
        present = 2'b00;
        exact = 1;
        could_event = 0;
        piece_mask = 4'b0001;
        for (int h = 0; h < 2; h++) begin
          logic [3:0] nibble;
          logic [31:0] new_data;
          logic [13:0] granule_address;
          int location;
          contents_t old_contents;
          contents_t new_contents;
          logic [3:0] granule_mask;

          nibble = write_strobe[k][4 * h +: 4];
          new_data = write_data[k][32 * h +: 32];
          if (nibble == 4'b0000) continue;
          granule_address = channel_address;
          granule_address[2] = 1'(h);
          location = location_of(bank, granule_address);
          old_contents = memory[location];
          granule_mask = 4'b0000;

          if (nibble == 4'b1111) begin
            new_contents = single_word(stored_word(bank, new_data, granule_address));
            granule_mask = 4'b0001;
          end else if (old_contents.count == 0) begin
            new_contents = '0;
            granule_mask = 4'b0111;
            exact = 0;
            could_event = 1;
            unknown_accesses++;
          end else begin
            new_contents = '0;
            for (int c = 0; c < int'(old_contents.count); c++) begin
              granule_read_t old_read;
              logic [31:0] merged;
              logic [39:0] word;
              old_read = decode_word(old_contents.words[c], granule_address);
              granule_mask[old_read.status] = 1'b1;
              if (old_read.kind != KIND_NONE) could_event = 1;
              if (old_read.status == UNCORRECTABLE) begin
                word = old_contents.words[c];
              end else begin
                for (int byte_index = 0; byte_index < 4; byte_index++) begin
                  merged[8 * byte_index +: 8] = nibble[byte_index] ? new_data[8 * byte_index +: 8]
                                                                   : old_read.data[8 * byte_index +: 8];
                end
                word = stored_word(bank, merged, granule_address);
              end
              new_contents = (c == 0) ? single_word(word) : add_word(new_contents, word);
              results[h] = old_read;
            end
            if (old_contents.count != 1) exact = 0;
            present[h] = (results[h].kind != KIND_NONE);
          end

          if (state == WINDOW_EITHER) new_contents = union_of(old_contents, new_contents);
          write_expect.undo.push_back('{location, old_contents});
          memory[location] = new_contents;
          piece_mask = combine_status(piece_mask, granule_mask);
        end

        if (state == WINDOW_EITHER) begin
          piece_mask |= 4'b1000;
          exact = 0;
        end
        status_mask = combine_status(status_mask, piece_mask);
        if (!exact) begin
          if (could_event) events_unknown(bank);
        end else begin
          beat_event(bank, present, results, channel_address);
        end
      end

      begin
        outcome_t outcome;
        outcome.status_mask = status_mask & 4'b0111;
        outcome.low_known = 0;
        outcome.low = '0;
        outcome.high_known = 0;
        outcome.high = '0;
        write_expect.outcomes.push_back(outcome);
      end
      write_expect.allow_normal = ((status_mask & 4'b0111) != 0);
      write_expect.allow_decerr = status_mask[3] || write_expect.allow_decerr;
      write_expect.complete = 1;
      assembling = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Response beats
    // ------------------------------------------------------------------------

    function int outstanding_beats();
      return expected.size();
    endfunction

    function bit idle();
      return expected.size() == 0 && !assembling;
    endfunction

    // Empty string when the beat is as expected
    function string check_response(logic [63:0] data, logic [3:0] tag, logic [1:0] status,
                                   bit last, bit write, int cycle);
      mfe_expect beat;
      string seen;
      bit matched;

      seen = $sformatf("seen tag %0d status %s last %0d write %0d data %016h", tag,
                       status_name(status), last, write, data);
      if (expected.size() == 0) return {"response beat with nothing outstanding: ", seen};
      beat = expected[0];
      if (!beat.complete) return {"write response before its last request beat: ", seen};
      if (tag !== beat.tag || last !== beat.last || write !== beat.write
          || ($isunknown(status) && !beat.contents_unknown)) begin
        return {"expected ", beat.describe(), "; ", seen};
      end

      matched = 0;
      if (status === DECERR) begin
        matched = beat.allow_decerr && (data === 64'h0);
      end else if ($isunknown(status)) begin
        matched = beat.allow_normal;
      end else if (beat.allow_normal) begin
        foreach (beat.outcomes[i]) begin
          if (!beat.outcomes[i].status_mask[status]) continue;
          if (write) begin
            if (data === 64'h0) matched = 1;
          end else if (status == UNCORRECTABLE) begin
            matched = 1;
          end else if ((!beat.outcomes[i].low_known || data[31:0] === beat.outcomes[i].low)
                       && (!beat.outcomes[i].high_known || data[63:32] === beat.outcomes[i].high)) begin
            if (!matched && (beat.outcomes[i].low_known || beat.outcomes[i].high_known)) compared_beats++;
            matched = 1;
          end
        end
      end
      if (!matched) return {"expected ", beat.describe(), "; ", seen};

      if (beat.first) last_latency = cycle - beat.accept_cycle;
      foreach (beat.piece_banks[i]) bank_pieces[beat.piece_banks[i]]--;
      void'(expected.pop_front());
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Value that a read must return; exact is cleared where it cannot be told
    function logic [31:0] register_value(logic [11:0] offset, output bit exact);
      exact = 1;
      case ({offset[11:2], 2'b00})
        REG_ID:         return ID_VALUE;
        REG_HASH_FLASH: return {18'h0, hash_mask[0], 6'h0};
        REG_HASH_RAM:   return {18'h0, hash_mask[1], 6'h0};
        REG_INJ_CTRL:   return {25'h0, inject_control};
        REG_INJ_DATA:   return inject_data;
        REG_INJ_CHECK:  return {24'h0, inject_check};
        REG_SAFETY: begin
          exact = events_exact;
          return {25'h0, uncorrectable_seen, corrected_seen, decode_mismatch_seen,
                  bank_mismatch_seen[3], bank_mismatch_seen[2], bank_mismatch_seen[1],
                  bank_mismatch_seen[0]};
        end
        REG_ECC_LOG0, REG_ECC_LOG0 + 12'h4, REG_ECC_LOG0 + 12'h8, REG_ECC_LOG0 + 12'hC: begin
          exact = log_exact[offset[3:2]];
          return log_value[offset[3:2]];
        end
        REG_ECC_COUNT: begin
          exact = events_exact;
          return {16'((uncorrectable_events > 16'hFFFF) ? 16'hFFFF : uncorrectable_events),
                  16'((corrected_events > 16'hFFFF) ? 16'hFFFF : corrected_events)};
        end
        default: begin
          exact = 0;
          return '0;
        end
      endcase
    endfunction

    // Offsets of the register map; any other completes with pslverr high
    function bit register_listed(logic [11:0] offset);
      logic [11:0] word_offset;
      word_offset = {offset[11:2], 2'b00};
      return word_offset <= REG_SAFETY || (word_offset >= REG_ECC_LOG0 && word_offset <= REG_ECC_COUNT)
             || (word_offset >= REG_BIST_CTRL && word_offset <= REG_BIST_FAIL0 + 12'hC)
             || word_offset == REG_PWR_STATUS || word_offset == REG_PWR_CTRL;
    endfunction

    // Writes that are refused unless the block is in a given state
    function bit register_refusable(logic [11:0] offset);
      logic [11:0] word_offset;
      word_offset = {offset[11:2], 2'b00};
      return word_offset == REG_HASH_FLASH || word_offset == REG_HASH_RAM
             || word_offset == REG_BIST_CTRL || word_offset == REG_PWR_CTRL;
    endfunction

    // Read value of the registers that only APB writes and rst_n change
    function bit register_settled(logic [11:0] offset, output logic [31:0] value);
      bit exact;
      case ({offset[11:2], 2'b00})
        REG_ID, REG_HASH_FLASH, REG_HASH_RAM, REG_INJ_CTRL, REG_INJ_DATA, REG_INJ_CHECK: begin
          value = register_value(offset, exact);
          return exact;
        end
        REG_BIST_CTRL, REG_PWR_CTRL: begin
          value = '0;
          return 1;
        end
        default: begin
          value = '0;
          return 0;
        end
      endcase
    endfunction

    // Effect of an accepted register write
    function void register_write(logic [11:0] offset, logic [31:0] value);
      case ({offset[11:2], 2'b00})
        REG_HASH_FLASH: hash_mask[0] = value[13:6];
        REG_HASH_RAM:   hash_mask[1] = value[13:6];
        REG_INJ_CTRL:   inject_control = value[6:0];
        REG_INJ_DATA:   inject_data = value;
        REG_INJ_CHECK:  inject_check = value[7:0];
        REG_SAFETY: begin
          for (int b = 0; b < 4; b++) if (value[b]) bank_mismatch_seen[b] = 0;
          if (value[4]) decode_mismatch_seen = 0;
          if (value[5]) corrected_seen = 0;
          if (value[6]) uncorrectable_seen = 0;
        end
        REG_ECC_LOG0, REG_ECC_LOG0 + 12'h4, REG_ECC_LOG0 + 12'h8, REG_ECC_LOG0 + 12'hC: begin
          log_value[offset[3:2]] = '0;
          log_exact[offset[3:2]] = 1;
        end
        REG_ECC_COUNT: begin
          corrected_events = 0;
          uncorrectable_events = 0;
          events_exact = 1;
        end
        default: ;
      endcase
    endfunction

    // Every mask maps the channel's granules one to one onto bank locations
    function string check_hash_bijection(logic [13:6] mask);
      bit used [4096];
      for (int i = 0; i < 4096; i++) used[i] = 0;
      for (int granule = 0; granule < 4096; granule++) begin
        logic [13:0] channel_address;
        int location;
        channel_address = 14'(granule * 4);
        location = location_of(bank_of(0, channel_address, mask), channel_address);
        if (used[location]) return $sformatf("mask 0x%02h maps two granules to location %0d", mask,
                                             location);
        used[location] = 1;
      end
      return "";
    endfunction

  endclass

endpackage
