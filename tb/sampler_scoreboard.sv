// ============================================================================
// sampler_scoreboard.sv    Transaction model and scoreboard of the sampler
// ============================================================================

package sampler_scoreboard_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [7:0]  CONTROL_OFFSET       = 8'h00;
  localparam bit [7:0]  LUMA_LAYOUT_OFFSET   = 8'h04;
  localparam bit [7:0]  CHROMA_LAYOUT_OFFSET = 8'h08;

  localparam bit [31:0] CONTROL_RESET        = 32'h0000_0000;
  localparam bit [31:0] LUMA_LAYOUT_RESET    = 32'h0000_0600;
  localparam bit [31:0] CHROMA_LAYOUT_RESET  = 32'h0000_0640;

  localparam bit [31:0] CONTROL_MASK         = 32'h0000_000F;
  localparam bit [31:0] LAYOUT_MASK          = 32'h000F_077F;

  localparam bit [31:0] SAMPLER_EN           = 32'h1;
  localparam bit [31:0] FILL_EN              = 32'h2;
  localparam bit [31:0] LUMA_EN              = 32'h4;
  localparam bit [31:0] CHROMA_EN            = 32'h8;
  localparam bit [31:0] ALL_ENABLES          = 32'hF;

  localparam bit [1:0]  RESP_OKAY            = 2'b00;
  localparam bit [1:0]  RESP_SLVERR          = 2'b10;

  localparam int        BANKS                = 10;
  localparam int        WORDS                = 128;

  // Products of word choices saturate here
  localparam longint    CHOICE_LIMIT         = 65536;

  // ==========================================================================
  // Transactions
  // ==========================================================================

  typedef struct packed {
    bit [15:0] tag;
    bit [5:0]  luma_x;
    bit [6:0]  luma_y;
    bit [3:0]  luma_width;
    bit [2:0]  luma_height;
    bit [31:0] luma_frac;
    bit [15:0] luma_recip;
    bit [4:0]  chroma_x;
    bit [6:0]  chroma_y;
    bit [2:0]  chroma_width;
    bit [1:0]  chroma_height;
    bit [31:0] chroma_frac;
    bit [15:0] chroma_recip;
  } probe_t;

  typedef struct packed {
    bit         plane;
    bit [6:0]   row;
    bit [3:0]   word;
    bit [255:0] data;
  } fill_t;

  typedef struct packed {
    bit [9:0] y;
    bit [9:0] cb;
    bit [9:0] cr;
  } result_t;

  // ==========================================================================
  // Layout and arithmetic helpers
  // ==========================================================================

  function automatic bit [31:0] layout_value(int base, int rows_log2, int skew);
    return (32'(base) & 32'h7F) | ((32'(rows_log2) & 32'h7) << 8) | ((32'(skew) & 32'hF) << 16);
  endfunction

  function automatic bit layout_legal(bit [31:0] value);
    int rows_log2;
    rows_log2 = int'(value[10:8]);
    return rows_log2 != 0 && int'(value[6:0]) + (1 << rows_log2) <= WORDS && value[19:16] <= 4'd9;
  endfunction

  function automatic int layout_base(bit [31:0] value);
    return int'(value[6:0]);
  endfunction

  function automatic int layout_rows(bit [31:0] value);
    return 1 << int'(value[10:8]);
  endfunction

  function automatic int layout_skew(bit [31:0] value);
    return int'(value[19:16]);
  endfunction

  // Round to nearest, ties to even, then clamp
  function automatic bit [9:0] normalize(longint unsigned sum, bit [15:0] recip);
    longint unsigned product;
    longint unsigned quotient;
    longint unsigned remainder;
    product   = sum * longint'(recip);
    quotient  = product >> 32;
    remainder = product & 64'hFFFF_FFFF;
    if (remainder > 64'h8000_0000 || (remainder == 64'h8000_0000 && quotient[0]))
      quotient = quotient + 1;
    return quotient > 1023 ? 10'd1023 : quotient[9:0];
  endfunction

  function automatic int edge_weight(int index, int count, int first, int last);
    if (index == 0)         return first;
    if (index == count - 1) return last;
    return 256;
  endfunction

  function automatic string result_text(result_t value);
    return $sformatf("y=%0d cb=%0d cr=%0d", value.y, value.cb, value.cr);
  endfunction

  function automatic string probe_text(probe_t probe);
    string luma;
    string chroma;
    luma   = $sformatf("luma x=%0d y=%0d w=%0d h=%0d frac=%08h recip=%04h", probe.luma_x,
                       probe.luma_y, int'(probe.luma_width) + 1, int'(probe.luma_height) + 1,
                       probe.luma_frac, probe.luma_recip);
    chroma = $sformatf("chroma x=%0d y=%0d w=%0d h=%0d frac=%08h recip=%04h", probe.chroma_x,
                       probe.chroma_y, int'(probe.chroma_width) + 1,
                       int'(probe.chroma_height) + 1, probe.chroma_frac, probe.chroma_recip);
    return $sformatf("tag=%04h %s %s", probe.tag, luma, chroma);
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // xorshift64* keeps runs identical in every simulator and independent of
  // the simulator's own seeding of $urandom.
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Probe record
  // ==========================================================================

  class probe_record;
    probe_t    probe;
    longint    accept_edge;
    longint    first_valid_edge;
    bit [31:0] control;
    bit [31:0] luma_layout;
    bit [31:0] chroma_layout;
    bit        reads_unknown;
    bit        stated_check;
    result_t   stated_result;
    bit        measured;

    // Words read with a nonzero weight, one entry for each footprint row
    int        word_plane[$];
    int        word_row[$];
    int        word_bank[$];
    int        word_address[$];
    bit [63:0] word_value[$];

    // Later fills of those words that the probe may or may not see
    int        alternative_word[$];
    bit [63:0] alternative_value[$];

    // Weighted texels: channel 0 is Y, 1 is Cb and 2 is Cr
    int        term_word[$];
    int        term_weight[$];
    int        term_container[$];
    int        term_channel[$];

    function new();
      accept_edge      = -1;
      first_valid_edge = -1;
      reads_unknown    = 0;
      stated_check       = 0;
      measured         = 0;
    endfunction

    function int word_index(int plane, int row, int bank, int address, bit [63:0] value);
      for (int k = word_bank.size() - 1; k >= 0; k--) begin
        if (word_plane[k] != plane || word_row[k] != row) break;
        if (word_bank[k] == bank && word_address[k] == address) return k;
      end
      word_plane.push_back(plane);
      word_row.push_back(row);
      word_bank.push_back(bank);
      word_address.push_back(address);
      word_value.push_back(value);
      return word_bank.size() - 1;
    endfunction

    function void add_alternative(int bank, int address, bit [63:0] value);
      foreach (word_bank[k])
        if (word_bank[k] == bank && word_address[k] == address) begin
          alternative_word.push_back(k);
          alternative_value.push_back(value);
        end
    endfunction

    function result_t evaluate(const ref bit [63:0] words[$]);
      longint unsigned sum [3];
      result_t         result;
      sum[0] = 0;
      sum[1] = 0;
      sum[2] = 0;
      foreach (term_word[t]) begin
        bit [63:0] word;
        bit [9:0]  texel;
        word  = words[term_word[t]];
        texel = 10'(word >> (16 * term_container[t] + 6));
        sum[term_channel[t]] += longint'(term_weight[t]) * longint'(texel);
      end
      result.y  = control[2] ? normalize(sum[0], probe.luma_recip)   : 10'd0;
      result.cb = control[3] ? normalize(sum[1], probe.chroma_recip) : 10'd0;
      result.cr = control[3] ? normalize(sum[2], probe.chroma_recip) : 10'd0;
      return result;
    endfunction

    function result_t primary();
      return evaluate(word_value);
    endfunction

    // Some mix of old and new words, word by word, gives the seen result.
    // Each plane's sums add up over its words and rounding is monotone, so a
    // depth-first search with the reachable range of the remaining words
    // prunes nearly every branch.
    function bit admits(result_t seen, output longint choices, output bit undecided);
      int options [$];
      choices   = 1;
      undecided = 0;
      foreach (word_value[k]) options.push_back(1);
      foreach (alternative_word[a]) options[alternative_word[a]]++;
      foreach (options[k]) if (choices < 64'h7FFF_FFFF) choices = choices * options[k];
      if (!control[2] && seen.y != 0) return 0;
      if (!control[3] && (seen.cb != 0 || seen.cr != 0)) return 0;
      if (control[2] && !plane_admits(0, seen.y, 10'd0, probe.luma_recip, options, undecided))
        return 0;
      if (control[3] && !plane_admits(1, seen.cb, seen.cr, probe.chroma_recip, options,
                                      undecided))
        return 0;
      return 1;
    endfunction

    function longint contribution(int word, bit [63:0] value, int channel);
      longint sum;
      sum = 0;
      foreach (term_word[t])
        if (term_word[t] == word && term_channel[t] == channel)
          sum += longint'(term_weight[t]) *
                 longint'(10'(value >> (16 * term_container[t] + 6)));
      return sum;
    endfunction

    // Sums from low to high give the result exactly
    function void preimage(bit [9:0] result, bit [15:0] recip, longint top,
                           output longint low, output longint high);
      longint left;
      longint right;
      left  = 0;
      right = top + 1;
      while (left < right) begin
        longint middle;
        middle = (left + right) / 2;
        if (normalize(middle, recip) >= result) right = middle;
        else left = middle + 1;
      end
      low   = left;
      left  = 0;
      right = top + 1;
      while (left < right) begin
        longint middle;
        middle = (left + right) / 2;
        if (normalize(middle, recip) > result) right = middle;
        else left = middle + 1;
      end
      high = left - 1;
    endfunction

    function bit plane_admits(int plane, bit [9:0] first, bit [9:0] second, bit [15:0] recip,
                              const ref int options [$], inout bit undecided);
      int     words [$];
      longint value [$][2];
      longint minimum [$][2];
      longint maximum [$][2];
      longint partial [$][2];
      int     position [$];
      int     offset [$];
      int     index;
      longint low [2];
      longint high [2];
      int     channels;
      int     depth;
      longint steps;
      channels = plane == 0 ? 1 : 2;
      index    = 0;
      foreach (word_value[k]) if (word_plane[k] == plane) words.push_back(k);

      // Contributions of every option of every word
      for (int d = 0; d < words.size(); d++)
        for (int o = 0; o < options[words[d]]; o++) begin
          longint pair [2];
          for (int c = 0; c < channels; c++)
            pair[c] = contribution(words[d], choice(words[d], o), plane == 0 ? 0 : c + 1);
          if (channels == 1) pair[1] = 0;
          value.push_back(pair);
        end

      // Reachable range of the words from each depth on
      for (int d = 0; d <= words.size(); d++) begin
        longint zero [2];
        zero = '{0, 0};
        minimum.push_back(zero);
        maximum.push_back(zero);
        partial.push_back(zero);
        position.push_back(-1);
      end
      for (int d = 0; d < words.size(); d++) begin
        offset.push_back(index);
        index += options[words[d]];
      end
      for (int d = words.size() - 1; d >= 0; d--) begin
        longint least [2];
        longint most [2];
        index = offset[d];
        least = value[index];
        most  = value[index];
        for (int o = 1; o < options[words[d]]; o++)
          for (int c = 0; c < 2; c++) begin
            if (value[index + o][c] < least[c]) least[c] = value[index + o][c];
            if (value[index + o][c] > most[c])  most[c]  = value[index + o][c];
          end
        for (int c = 0; c < 2; c++) begin
          minimum[d][c] = minimum[d + 1][c] + least[c];
          maximum[d][c] = maximum[d + 1][c] + most[c];
        end
      end
      preimage(first, recip, maximum[0][0], low[0], high[0]);
      if (channels == 2) preimage(second, recip, maximum[0][1], low[1], high[1]);
      else begin
        low[1]  = 0;
        high[1] = 0;
      end
      if (low[0] > high[0] || low[1] > high[1]) return 0;

      // Depth-first search over the options, one word a level
      depth = 0;
      steps = 0;
      while (depth >= 0) begin
        if (depth == words.size()) return 1;
        steps++;
        if (steps > 4_000_000) begin
          undecided = 1;
          return 0;
        end
        position[depth]++;
        if (position[depth] >= options[words[depth]]) begin
          position[depth] = -1;
          depth--;
          continue;
        end
        begin
          bit fits;
          fits = 1;
          for (int c = 0; c < 2; c++) begin
            longint sum;
            sum = partial[depth][c] + value[offset[depth] + position[depth]][c];
            partial[depth + 1][c] = sum;
            if (sum + minimum[depth + 1][c] > high[c] || sum + maximum[depth + 1][c] < low[c])
              fits = 0;
          end
          if (fits) depth++;
        end
      end
      return 0;
    endfunction

    function bit [63:0] choice(int word, int position);
      int count;
      if (position == 0) return word_value[word];
      count = 0;
      foreach (alternative_word[a])
        if (alternative_word[a] == word) begin
          count++;
          if (count == position) return alternative_value[a];
        end
      return word_value[word];
    endfunction
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class sampler_model;
    bit [31:0]   control;
    bit [31:0]   luma_layout;
    bit [31:0]   chroma_layout;

    bit [63:0]   bank_word    [BANKS][WORDS];
    bit          bank_known   [BANKS][WORDS];
    int          word_readers [BANKS][WORDS];

    probe_record pending [$];

    // Fill that a core reset at the next edge drops
    longint      last_fill_edge;
    int          last_fill_bank    [4];
    int          last_fill_address [4];
    bit [63:0]   last_fill_old     [4];
    bit          last_fill_known   [4];

    function new();
      reset_registers();
      for (int bank = 0; bank < BANKS; bank++)
        for (int address = 0; address < WORDS; address++) begin
          bank_word[bank][address]    = 0;
          bank_known[bank][address]   = 0;
          word_readers[bank][address] = 0;
        end
      last_fill_edge = -10;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void reset_registers();
      control       = CONTROL_RESET;
      luma_layout   = LUMA_LAYOUT_RESET;
      chroma_layout = CHROMA_LAYOUT_RESET;
    endfunction

    function bit mapped(bit [7:0] address);
      return address == CONTROL_OFFSET || address == LUMA_LAYOUT_OFFSET ||
             address == CHROMA_LAYOUT_OFFSET;
    endfunction

    function bit [31:0] register_value(bit [7:0] address);
      case (address)
        CONTROL_OFFSET:       return control;
        LUMA_LAYOUT_OFFSET:   return luma_layout;
        CHROMA_LAYOUT_OFFSET: return chroma_layout;
        default:              return 32'h0;
      endcase
    endfunction

    function bit [1:0] read_response(bit [7:0] address);
      return mapped(address) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    function bit [1:0] register_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      if (!mapped(address)) return RESP_SLVERR;
      merged = register_value(address);
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane]) merged[8 * lane +: 8] = data[8 * lane +: 8];
      if (address == CONTROL_OFFSET) begin
        control = merged & CONTROL_MASK;
        return RESP_OKAY;
      end
      if (!layout_legal(merged)) return RESP_SLVERR;
      if (address == LUMA_LAYOUT_OFFSET) luma_layout = merged & LAYOUT_MASK;
      else                               chroma_layout = merged & LAYOUT_MASK;
      return RESP_OKAY;
    endfunction

    function bit sampler_enabled();
      return control[0];
    endfunction

    function bit fill_enabled();
      return control[1];
    endfunction

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    function void fill_location(bit plane, int row, int word, bit [31:0] layout,
                                output int bank, output int address);
      int wrapped_row;
      wrapped_row = row % layout_rows(layout);
      bank        = (word + 5 * wrapped_row + layout_skew(layout)) % BANKS;
      address     = layout_base(layout) + wrapped_row;
    endfunction

    function bit [31:0] plane_layout(bit plane);
      return plane ? chroma_layout : luma_layout;
    endfunction

    function void fill_targets(fill_t fill, output int bank [4], output int address [4]);
      for (int k = 0; k < 4; k++)
        fill_location(fill.plane, int'(fill.row), (int'(fill.word) % 10 + k) % 10,
                      plane_layout(fill.plane), bank[k], address[k]);
    endfunction

    function void accept_fill(fill_t fill, longint edge_number);
      int bank [4];
      int address [4];
      fill_targets(fill, bank, address);
      last_fill_edge = edge_number;
      for (int k = 0; k < 4; k++) begin
        bit [63:0] value;
        value                    = fill.data[64 * k +: 64];
        last_fill_bank[k]        = bank[k];
        last_fill_address[k]     = address[k];
        last_fill_old[k]         = bank_word[bank[k]][address[k]];
        last_fill_known[k]       = bank_known[bank[k]][address[k]];
        bank_word[bank[k]][address[k]]  = value;
        bank_known[bank[k]][address[k]] = 1;
        foreach (pending[p]) pending[p].add_alternative(bank[k], address[k], value);
      end
    endfunction

    // Cost in word choices that a fill of these words would add
    function longint conflict_choices(int bank [4], int address [4]);
      longint worst;
      worst = 1;
      foreach (pending[p]) begin
        int     options [$];
        longint choices;
        foreach (pending[p].word_value[k]) options.push_back(1);
        foreach (pending[p].alternative_word[a]) options[pending[p].alternative_word[a]]++;
        for (int k = 0; k < 4; k++)
          foreach (pending[p].word_bank[w])
            if (pending[p].word_bank[w] == bank[k] && pending[p].word_address[w] == address[k])
              options[w]++;
        choices = 1;
        foreach (options[k]) if (choices <= CHOICE_LIMIT) choices = choices * options[k];
        if (choices > worst) worst = choices;
      end
      return worst;
    endfunction

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------

    function probe_record capture(probe_t probe);
      probe_record record;
      record               = new();
      record.probe         = probe;
      record.control       = control;
      record.luma_layout   = luma_layout;
      record.chroma_layout = chroma_layout;
      if (control[2]) add_luma(record);
      if (control[3]) add_chroma(record);
      return record;
    endfunction

    function void add_luma(probe_record record);
      probe_t    probe;
      bit [31:0] layout;
      int        width, height, origin_x, rows;
      probe    = record.probe;
      layout   = record.luma_layout;
      width    = int'(probe.luma_width) + 1;
      height   = int'(probe.luma_height) + 1;
      origin_x = int'(probe.luma_x) % 40;
      rows     = layout_rows(layout);
      for (int j = 0; j < height; j++) begin
        int vertical, row, row_address;
        vertical = height == 1 ? int'(probe.luma_frac[23:16])
                               : edge_weight(j, height, int'(probe.luma_frac[23:16]),
                                             int'(probe.luma_frac[31:24]));
        if (vertical == 0) continue;
        row         = (int'(probe.luma_y) + j) % rows;
        row_address = layout_base(layout) + row;
        for (int i = 0; i < width; i++) begin
          int horizontal, column, bank, index;
          horizontal = width == 1 ? int'(probe.luma_frac[7:0])
                                  : edge_weight(i, width, int'(probe.luma_frac[7:0]),
                                                int'(probe.luma_frac[15:8]));
          if (horizontal == 0) continue;
          column = (origin_x + i) % 40;
          bank   = (column / 4 + 5 * row + layout_skew(layout)) % BANKS;
          index  = add_word(record, 0, j, bank, row_address);
          record.term_word.push_back(index);
          record.term_weight.push_back(vertical * horizontal);
          record.term_container.push_back(column % 4);
          record.term_channel.push_back(0);
        end
      end
    endfunction

    function void add_chroma(probe_record record);
      probe_t    probe;
      bit [31:0] layout;
      int        width, height, origin_x, rows;
      probe    = record.probe;
      layout   = record.chroma_layout;
      width    = int'(probe.chroma_width) + 1;
      height   = int'(probe.chroma_height) + 1;
      origin_x = int'(probe.chroma_x) % 20;
      rows     = layout_rows(layout);
      for (int j = 0; j < height; j++) begin
        int vertical, row, row_address;
        vertical = height == 1 ? int'(probe.chroma_frac[23:16])
                               : edge_weight(j, height, int'(probe.chroma_frac[23:16]),
                                             int'(probe.chroma_frac[31:24]));
        if (vertical == 0) continue;
        row         = (int'(probe.chroma_y) + j) % rows;
        row_address = layout_base(layout) + row;
        for (int i = 0; i < width; i++) begin
          int horizontal, pair, bank, index;
          horizontal = width == 1 ? int'(probe.chroma_frac[7:0])
                                  : edge_weight(i, width, int'(probe.chroma_frac[7:0]),
                                                int'(probe.chroma_frac[15:8]));
          if (horizontal == 0) continue;
          pair  = (origin_x + i) % 20;
          bank  = (pair / 2 + 5 * row + layout_skew(layout)) % BANKS;
          index = add_word(record, 1, j, bank, row_address);
          for (int channel = 1; channel <= 2; channel++) begin
            record.term_word.push_back(index);
            record.term_weight.push_back(vertical * horizontal);
            record.term_container.push_back(2 * (pair % 2) + channel - 1);
            record.term_channel.push_back(channel);
          end
        end
      end
    endfunction

    function int add_word(probe_record record, int plane, int row, int bank, int address);
      if (!bank_known[bank][address]) record.reads_unknown = 1;
      return record.word_index(plane, row, bank, address, bank_word[bank][address]);
    endfunction

    function void accept_probe(probe_record record, longint edge_number);
      record.accept_edge = edge_number;
      foreach (record.word_bank[k])
        word_readers[record.word_bank[k]][record.word_address[k]]++;
      pending.push_back(record);
    endfunction

    function void release_reads(probe_record record);
      foreach (record.word_bank[k])
        word_readers[record.word_bank[k]][record.word_address[k]]--;
    endfunction

    function probe_record take_sample();
      probe_record record;
      record = pending.pop_front();
      release_reads(record);
      return record;
    endfunction

    // Result of a probe under a register copy other than its own
    function result_t predict(probe_t probe, bit [31:0] control_copy, bit [31:0] luma_copy,
                              bit [31:0] chroma_copy);
      bit [31:0]   saved [3];
      probe_record record;
      saved         = '{control, luma_layout, chroma_layout};
      control       = control_copy;
      luma_layout   = luma_copy;
      chroma_layout = chroma_copy;
      record        = capture(probe);
      control       = saved[0];
      luma_layout   = saved[1];
      chroma_layout = saved[2];
      return record.primary();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset(longint edge_number);
      if (last_fill_edge == edge_number - 1)
        for (int k = 3; k >= 0; k--) begin
          bank_word[last_fill_bank[k]][last_fill_address[k]]  = last_fill_old[k];
          bank_known[last_fill_bank[k]][last_fill_address[k]] = last_fill_known[k];
        end
      last_fill_edge = -10;
      foreach (pending[p]) release_reads(pending[p]);
      pending.delete();
    endfunction
  endclass

  // ==========================================================================
  // Driver items
  // ==========================================================================

  class probe_item;
    probe_t      probe;
    bit          stated_check;
    result_t     stated_result;
    probe_record reads;

    function new(probe_t value);
      probe      = value;
      stated_check = 0;
    endfunction
  endclass

  typedef struct {
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_lead;
    int        response_delay;
  } write_item_t;

  typedef struct {
    bit [7:0] address;
    int       response_delay;
  } read_item_t;

endpackage
