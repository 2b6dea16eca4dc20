package prs_model_pkg;

  localparam int STEPS = 4;
  localparam int WINDOW = 64;
  localparam int MAX_LAYERS = 16;
  localparam int MAX_OFFSET = 511;

  typedef logic [31:0][45:0] state_table_t;
  typedef logic [31:0][47:0] trans_table_t;
  typedef logic [2047:0]     packet_bytes_t;    // byte i in [8i+7:8i]

  // END REASONS
  localparam logic [2:0] REASON_ACCEPT       = 3'd1;
  localparam logic [2:0] REASON_MISS         = 3'd2;
  localparam logic [2:0] REASON_DATA_END     = 3'd3;
  localparam logic [2:0] REASON_LAYER_LIMIT  = 3'd4;
  localparam logic [2:0] REASON_WINDOW_ERROR = 3'd5;

  typedef struct packed {
    logic [255:0] result;
    logic [4:0]   passes;                        // 1 to 16
  } parse_outcome_t;

  // Static methods stay real functions in every simulator instead of being
  // inlined at each call, which keeps the compiled bench small.
  class parse_model;

    // TRANSITION LOOKUP
    // Returns {hit, next}. The lowest hitting index wins.
    static function logic [5:0] lookup(trans_table_t transitions, logic [4:0] state, logic [15:0] field);
      for (int index = 0; index < 32; index++) begin
        logic [47:0] entry;
        entry = transitions[index];
        if (entry[47] && ((state ^ entry[36:32]) & entry[41:37]) == 5'd0 && ((field ^ entry[15:0]) & entry[31:16]) == 16'd0)
          return {1'b1, entry[46:42]};
      end
      return 6'd0;
    endfunction

    static function logic [7:0] packet_byte(packet_bytes_t data, int index);
      return data[8*index +: 8];
    endfunction

    // PARSE ONE PACKET
    static function parse_outcome_t parse_packet(state_table_t states, trans_table_t transitions,
                                                    packet_bytes_t data, int length);
      parse_outcome_t outcome;
      logic [4:0]   state;
      int           offset;
      int           base;
      int           layers;
      int           passes;
      logic [3:0]   flags;
      logic [2:0]   reason;
      logic [239:0] records;

      state = 5'd0;
      offset = 0;
      layers = 0;
      passes = 0;
      flags = 4'd0;
      reason = 3'd0;
      records = '0;
      outcome = '0;

      while (reason == 3'd0) begin
        base = offset;
        passes++;

        for (int step = 0; step < STEPS && reason == 3'd0; step++) begin
          logic [45:0] entry;
          logic [1:0]  len_mode;
          logic [1:0]  len_shift;
          logic        accept;
          int          len_off;
          int          sel_off;
          int          last;
          int          field;
          int          header_length;
          logic [15:0] select;
          logic [5:0]  hit_next;
          logic        pass_end;

          entry     = states[state];
          len_off   = int'(entry[20:15]);
          len_mode  = entry[22:21];
          len_shift = entry[24:23];
          sel_off   = int'(entry[30:25]);
          accept    = entry[37];

          last = offset;
          if (len_mode != 2'd0 && offset + len_off > last)
            last = offset + len_off;
          if (!accept && offset + sel_off + 1 > last)
            last = offset + sel_off + 1;

          pass_end = 1'b0;
          if (last > base + WINDOW - 1) begin
            if (step == 0)
              reason = REASON_WINDOW_ERROR;
            else
              pass_end = 1'b1;
          end else if (last >= length) begin
            reason = REASON_DATA_END;
          end else begin
            records[15*layers +: 15] = {entry[6:0], 8'(offset)};
            layers++;
            flags = flags | entry[41:38];

            if (accept) begin
              reason = REASON_ACCEPT;
            end else begin
              select = {packet_byte(data, offset + sel_off), packet_byte(data, offset + sel_off + 1)};
              hit_next = lookup(transitions, state, select);
              if (hit_next[5])
                state = hit_next[4:0];
              else if (entry[36])
                state = entry[35:31];
              else
                reason = REASON_MISS;
            end

            if (reason == 3'd0) begin
              case (len_mode)
                2'd1: field = int'(packet_byte(data, offset + len_off) & 8'h0f);
                2'd2: field = int'(packet_byte(data, offset + len_off) >> 4);
                2'd3: field = int'(packet_byte(data, offset + len_off));
                default: field = 0;
              endcase
              header_length = int'(entry[14:7]) + (field << len_shift);
              offset = offset + header_length;
              if (offset > MAX_OFFSET)
                offset = MAX_OFFSET;
              if (layers == MAX_LAYERS)
                reason = REASON_LAYER_LIMIT;
            end
          end

          if (pass_end)
            break;
        end
      end

      outcome.result = {reason, 5'(layers), 4'(passes - 1), flags, records};
      outcome.passes = 5'(passes);
      return outcome;
    endfunction

  endclass

  // EVENTS REGISTER
  // The core clears the bits in the cycle in which it takes a read, which the
  // ports do not show. The model keeps every clear cycle that fits the reads
  // so far and the events since, and a read must fit one of them.
  // Cycles count rising clk edges, an event at the edge that ends its cycle.
  // A refusal that may or may not set BACKPRESSURE (the core was starting,
  // stopping or selecting BIST) is kept as a possible bit only.
  localparam logic [3:0] EVENT_BACKPRESSURE = 4'b1000;

  class event_register;

    int         clear_cycles [$];                // possible clear cycles of the last read, ascending
    int         taken_cycles [$];                // events that set or may set a bit, ascending
    logic [3:0] taken_bits [$];
    bit         taken_sure [$];
    int         hits;                             // results taken in a read's own clear cycle
    int         refusal_hits;                     // refusals in a read's own clear cycle
    int         reads;

    function new();
      hits = 0;
      refusal_hits = 0;
      reads = 0;
      core_reset(0);
    endfunction

    static function logic [3:0] reason_bits(logic [2:0] reason);
      case (reason)
        REASON_MISS:         return 4'b0001;
        REASON_LAYER_LIMIT:  return 4'b0010;
        REASON_WINDOW_ERROR: return 4'b0100;
        default:             return 4'b0000;
      endcase
    endfunction

    function void core_reset(int at);
      clear_cycles = '{at};
      taken_cycles.delete();
      taken_bits.delete();
      taken_sure.delete();
    endfunction

    function void add(int at, logic [3:0] bits, bit sure);
      int last;
      last = taken_cycles.size() - 1;
      if (last >= 0 && taken_cycles[last] == at && taken_sure[last] == sure) begin
        taken_bits[last] |= bits;
        return;
      end
      taken_cycles.push_back(at);
      taken_bits.push_back(bits);
      taken_sure.push_back(sure);
    endfunction

    function void result_taken(int at, logic [2:0] reason);
      logic [3:0] bits;
      bits = reason_bits(reason);
      if (bits != 4'b0000)
        add(at, bits, 1'b1);
    endfunction

    function void refusal(int at, bit sure);
      add(at, EVENT_BACKPRESSURE, sure);
    endfunction

    // Bits that every later read must return until one clears them
    function logic [3:0] pending();
      logic [3:0] bits;
      bits = 4'b0000;
      foreach (taken_cycles[index])
        if (taken_cycles[index] >= clear_cycles[$] && taken_sure[index])
          bits |= taken_bits[index];
      return bits;
    endfunction

    // A read served with value, its clear somewhere in cycles first to last.
    // Returns 0 when no clear cycle fits.
    function bit read(int first, int last, logic [31:0] value);
      bit fits [];
      int found [$];

      reads++;
      fits = new[last - first + 1];
      foreach (clear_cycles[start_index]) begin
        int         start;
        int         from;
        int         index;
        logic [3:0] sure;
        logic [3:0] maybe;

        start = clear_cycles[start_index];
        from = (start + 1 > first) ? start + 1 : first;
        sure = 4'b0000;
        maybe = 4'b0000;
        index = 0;
        while (index < taken_cycles.size() && taken_cycles[index] < start)
          index++;
        for (int clear = from; clear <= last; clear++) begin
          while (index < taken_cycles.size() && taken_cycles[index] < clear) begin
            if (taken_sure[index])
              sure |= taken_bits[index];
            else
              maybe |= taken_bits[index];
            index++;
          end
          if (value[31:4] == 28'd0 && (value[3:0] & sure) == sure && (value[3:0] & ~(sure | maybe)) == 4'b0000)
            fits[clear - first] = 1'b1;
        end
      end

      foreach (fits[index])
        if (fits[index])
          found.push_back(first + index);

      // An event in the one cycle that fits, with a bit this read lacks
      if (found.size() == 1)
        foreach (taken_cycles[index])
          if (taken_cycles[index] == found[0] && taken_sure[index]) begin
            if ((taken_bits[index][2:0] & ~value[2:0]) != 3'b000)
              hits++;
            if (taken_bits[index][3] && !value[3])
              refusal_hits++;
          end

      if (found.size() == 0) begin
        for (int clear = first; clear <= last; clear++)
          found.push_back(clear);
        forget_before(first);
        clear_cycles = found;
        return 1'b0;
      end
      forget_before(found[0]);
      clear_cycles = found;
      return 1'b1;
    endfunction

    // A read cut short may have cleared in any cycle up to last, or not at all
    function void cut_read(int first, int last);
      int merged [$];
      merged = clear_cycles;
      for (int clear = first; clear <= last; clear++)
        merged.push_back(clear);
      merged = merged.unique();
      merged.sort();
      clear_cycles = merged;
    endfunction

    // A read cut short after the core served it cleared in one of these cycles
    function void lost_read(int first, int last);
      clear_cycles.delete();
      for (int clear = first; clear <= last; clear++)
        clear_cycles.push_back(clear);
      forget_before(first);
    endfunction

    function void forget_before(int at);
      while (taken_cycles.size() > 0 && taken_cycles[0] < at) begin
        void'(taken_cycles.pop_front());
        void'(taken_bits.pop_front());
        void'(taken_sure.pop_front());
      end
    endfunction

  endclass

endpackage
