// ============================================================================
// kvt_model.sv : reference model and scoreboard of kvt
// ============================================================================

package kvt_model;

  // ==========================================================================
  // Codes and field positions
  // ==========================================================================

  localparam int OP_STORE    = 0;
  localparam int OP_RETRIEVE = 1;
  localparam int OP_DELETE   = 2;
  localparam int OP_LIST     = 3;

  localparam int STATUS_OK          = 0;
  localparam int STATUS_NOT_FOUND   = 1;
  localparam int STATUS_INDEX_FULL  = 2;
  localparam int STATUS_NO_EXTENT   = 3;
  localparam int STATUS_BAD_LENGTH  = 4;

  localparam int KIND_BUCKET_READ  = 1;
  localparam int KIND_BUCKET_WRITE = 2;
  localparam int KIND_VALUE_READ   = 3;
  localparam int KIND_VALUE_WRITE  = 4;
  localparam int KIND_RECORD_WRITE = 5;
  localparam int KIND_RECORD_READ  = 6;

  localparam int SPACE_TABLE0 = 0;
  localparam int SPACE_TABLE1 = 1;
  localparam int SPACE_STASH  = 2;

  localparam logic [31:0] POLY_A = 32'hEDB8_8320;
  localparam logic [31:0] POLY_B = 32'h82F6_3B78;

  localparam int STASH_MIN = 8;
  localparam int STASH_MAX = 32;
  localparam int LIST_CAPACITY = 256;
  localparam int LINES = 128;

  // Key record at the head of every extent
  localparam int RECORD_BYTES = 80;
  localparam int RECORD_BEATS = 5;

  // Placement an insert is held to
  localparam int PLACE_FREE = 0;
  localparam int PLACE_B0   = 1;
  localparam int PLACE_B1   = 2;
  localparam int PLACE_MOVE = 3;

  // Moves of an insert's path, when known
  localparam int PATH_STASH   = -1;
  localparam int PATH_UNKNOWN = -2;

  // A store may take its extent a few cycles after its last beat
  localparam int INGRESS_SLACK = 8;

  // A freed extent reaches its list within this many cycles of the response
  localparam int RETURN_SLACK = 200;

  typedef logic [255:0] wide_t;
  typedef logic [127:0] row_t;
  typedef logic [30:0]  extent_t;
  typedef logic [639:0] record_t;

  // ==========================================================================
  // Liveness barrier
  // ==========================================================================

  // The simulator's liveness pass (Verilator 5.046) loses a write made in a
  // loop or branch that also calls a class method, and folds later reads to
  // the value before it. A class-method call at the top of a function turns
  // that pass off for the whole function, so such functions start with one.
  class kvt_barrier;
    int count = '0;

    function void touch();
      count++;
    endfunction
  endclass

  kvt_barrier barrier_object;

  function automatic void barrier();
    if (barrier_object == null) begin
      barrier_object = new();
    end
    barrier_object.touch();
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    repeat (8) begin
      void'(random32());
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic longint unsigned random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic wide_t random_wide();
    wide_t value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // ==========================================================================
  // Hash and placement
  // ==========================================================================

  function automatic void hash_key(input logic [511:0] bytes, input int length,
                                   output logic [31:0] crc_a, output logic [31:0] crc_b);
    int bits;
    bits  = (length > 32) ? 512 : 256;
    crc_a = 32'hFFFF_FFFF ^ 32'(length - 1);
    crc_b = crc_a;
    for (int i = 0; i < bits; i++) begin
      crc_a = (crc_a >> 1) ^ (((crc_a[0] ^ bytes[i]) == 1'b1) ? POLY_A : 32'h0);
      crc_b = (crc_b >> 1) ^ (((crc_b[0] ^ bytes[i]) == 1'b1) ? POLY_B : 32'h0);
    end
  endfunction

  function automatic logic [16:0] partner_offset(logic [15:0] fp);
    return {1'b0, fp} ^ {fp, 1'b0};
  endfunction

  // The class counts the key record ahead of the value
  function automatic int size_class(int length);
    int extent_bytes;
    extent_bytes = length + RECORD_BYTES;
    if (extent_bytes <= 512) begin
      return 0;
    end
    if (extent_bytes <= 1024) begin
      return 1;
    end
    if (extent_bytes <= 2048) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int class_capacity(int c);
    case (c)
      0:       return 512;
      1:       return 1024;
      2:       return 2048;
      default: return RECORD_BYTES + 8191;
    endcase
  endfunction

  function automatic logic [59:0] make_slot(logic [15:0] fp, extent_t extent, logic [12:0] length);
    return {fp, extent, length};
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_STORE:    return "store";
      OP_RETRIEVE: return "retrieve";
      OP_DELETE:   return "delete";
      default:     return "list";
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_OK:         return "OK";
      STATUS_NOT_FOUND:  return "NOT_FOUND";
      STATUS_INDEX_FULL: return "INDEX_FULL";
      STATUS_NO_EXTENT:  return "NO_EXTENT";
      STATUS_BAD_LENGTH: return "BAD_LENGTH";
      default:           return $sformatf("status%0d", status);
    endcase
  endfunction

  // ==========================================================================
  // Keys
  // ==========================================================================

  class kvt_key;
    int           id = '0;
    int           length = '0;
    logic [511:0] bytes = '0;
    logic [31:0]  crc_a = '0;
    logic [31:0]  crc_b = '0;
    logic [16:0]  b0 = '0;
    logic [16:0]  b1 = '0;
    logic [15:0]  fp = '0;
    logic [6:0]   line = '0;
    bit           shares_pair = '0;

    function void derive();
      hash_key(bytes, length, crc_a, crc_b);
      b0   = crc_a[16:0];
      fp   = (crc_b[15:0] == 16'h0) ? 16'h1 : crc_b[15:0];
      b1   = b0 ^ partner_offset(fp);
      line = crc_a[31:25];
    endfunction

    // Beat 0 holds key_len, beats 1 to 4 the key bytes
    function record_t record();
      return {bytes, 122'h0, 6'(length - 1)};
    endfunction

    function logic [32:0] pair();
      return {b0, fp};
    endfunction

    function int beats();
      return (length > 32) ? 2 : 1;
    endfunction

    function string name();
      return $sformatf("key%0d(b0=%05h fp=%04h b1=%05h)", id, b0, fp, b1);
    endfunction
  endclass

  // ==========================================================================
  // Hash constraints
  // ==========================================================================

  // Each constraint is the parity of a mask over {crc_b, crc_a}
  class kvt_constraint;
    longint unsigned mask[$];
    bit              target[$];

    function void add_bit(longint unsigned bit_mask, bit value);
      mask.push_back(bit_mask);
      target.push_back(value);
    endfunction

    function void add_b0(logic [16:0] bucket, int low = 0, int high = 16);
      barrier();
      for (int j = low; j <= high; j++) begin
        add_bit(64'h1 << j, bucket[j]);
      end
    endfunction

    function void add_fp(logic [15:0] fp);
      barrier();
      for (int j = 0; j < 16; j++) begin
        add_bit(64'h1 << (32 + j), fp[j]);
      end
    endfunction

    // b1 bit j is crc_a[j] ^ fp[j] ^ fp[j-1]
    function void add_b1(logic [16:0] bucket, int low = 0, int high = 16);
      longint unsigned bit_mask;
      barrier();
      for (int j = low; j <= high; j++) begin
        bit_mask = 64'h1 << j;
        if (j <= 15) begin
          bit_mask = bit_mask | (64'h1 << (32 + j));
        end
        if (j >= 1) begin
          bit_mask = bit_mask | (64'h1 << (32 + j - 1));
        end
        add_bit(bit_mask, bucket[j]);
      end
    endfunction

    function void add_line(logic [6:0] line);
      barrier();
      for (int j = 0; j < 7; j++) begin
        add_bit(64'h1 << (25 + j), line[j]);
      end
    endfunction

    function int size();
      return mask.size();
    endfunction
  endclass

  // Columns of the affine hash map for the 64 bits of key bytes 0 to 7
  longint unsigned hash_column[64][64];
  bit              hash_column_ready[64];

  function automatic longint unsigned hash_vector(logic [511:0] bytes, int length);
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    hash_key(bytes, length, crc_a, crc_b);
    return {crc_b, crc_a};
  endfunction

  function automatic void prepare_columns(int length);
    logic [511:0]    bytes;
    longint unsigned base;
    barrier();
    if (hash_column_ready[length - 1]) begin
      return;
    end
    bytes = '0;
    base  = hash_vector(bytes, length);
    for (int v = 0; v < 64; v++) begin
      bytes    = '0;
      bytes[v] = 1'b1;
      hash_column[length - 1][v] = hash_vector(bytes, length) ^ base;
    end
    hash_column_ready[length - 1] = 1'b1;
  endfunction

  // Solves the constraints over key bits 0 to 63 by elimination
  function automatic bit solve_key(input logic [511:0] bytes, input int length, input kvt_constraint rules,
                                   output logic [511:0] solved_bytes);
    longint unsigned row[$];
    bit              rhs[$];
    int              pivot[$];
    longint unsigned base;
    longint unsigned coefficients;
    longint unsigned solution;
    longint unsigned swap_row;
    bit              swap_rhs;
    int              rank;
    int              found;
    bit              value;
    barrier();

    prepare_columns(length);
    base = hash_vector(bytes, length);
    for (int i = 0; i < rules.size(); i++) begin
      coefficients = 0;
      for (int v = 0; v < 64; v++) begin
        if ((^(rules.mask[i] & hash_column[length - 1][v])) == 1'b1) begin
          coefficients = coefficients | (64'h1 << v);
        end
      end
      row.push_back(coefficients);
      rhs.push_back(rules.target[i] ^ (^(rules.mask[i] & base)));
    end

    // Elimination
    rank = 0;
    for (int column = 0; column < 64 && rank < row.size(); column++) begin
      found = -1;
      for (int i = rank; i < row.size(); i++) begin
        if (row[i][column] == 1'b1) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        continue;
      end
      swap_row   = row[found];
      swap_rhs   = rhs[found];
      row[found] = row[rank];
      rhs[found] = rhs[rank];
      row[rank]  = swap_row;
      rhs[rank]  = swap_rhs;
      for (int i = 0; i < row.size(); i++) begin
        if (i != rank && row[i][column] == 1'b1) begin
          row[i] = row[i] ^ row[rank];
          rhs[i] = rhs[i] ^ rhs[rank];
        end
      end
      pivot.push_back(column);
      rank++;
    end
    solved_bytes = bytes;
    for (int i = rank; i < row.size(); i++) begin
      if (rhs[i] == 1'b1) begin
        return 1'b0;
      end
    end

    // Back substitution with random free bits
    solution = random64();
    for (int i = 0; i < rank; i++) begin
      solution[pivot[i]] = 1'b0;
    end
    for (int i = 0; i < rank; i++) begin
      value = rhs[i] ^ (^(row[i] & solution));
      solution[pivot[i]] = value;
    end
    solved_bytes[63:0] = bytes[63:0] ^ solution;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  // One possible state of a key
  class kvt_state;
    bit           present = '0;
    bit           extent_known = '0;
    extent_t      extent = '0;
    logic [12:0]  length = '0;
    logic [511:0] value = '0;
    int           value_beats = '0;

    function kvt_state copy();
      kvt_state other;
      other              = new();
      other.present      = present;
      other.extent_known = extent_known;
      other.extent       = extent;
      other.length       = length;
      other.value        = value;
      other.value_beats  = value_beats;
      return other;
    endfunction

    function string describe();
      if (!present) begin
        return "absent";
      end
      if (!extent_known) begin
        return $sformatf("present(extent ?, length %0d)", length);
      end
      return $sformatf("present(extent %08h, length %0d)", extent, length);
    endfunction
  endclass

  class kvt_message;
    int          kind = '0;
    int          tag = '0;
    int          space = '0;
    logic [16:0] bucket = '0;
    int          beats = '0;
    extent_t     extent = '0;
    logic [12:0] length = '0;
    int          entry = '0;
    bit          epoch = '0;
    row_t        head = '0;
    row_t        data[$];
    longint      valid_cycle = '0;
    longint      accept_cycle = '0;
    longint      last_cycle = '0;
    bit          changed = '0;
    bit          reload = '0;

    // Drive state when the message was accepted, and the record reply
    row_t        old_row = '0;
    record_t     record = '0;
    bit          record_known = '0;
    longint      reply_cycle = '0;
    bit          replied = '0;
    int          bio_beats_before = '0;

    function string describe();
      case (kind)
        KIND_BUCKET_READ:  return $sformatf("BUCKET_READ tag %0d space %0d bucket %05h epoch %0d", tag, space, bucket,
                                            epoch);
        KIND_BUCKET_WRITE: return $sformatf("BUCKET_WRITE tag %0d space %0d bucket %05h", tag, space, bucket);
        KIND_VALUE_READ:   return $sformatf("VALUE_READ tag %0d extent %08h length %0d", tag, extent, length);
        KIND_VALUE_WRITE:  return $sformatf("VALUE_WRITE tag %0d extent %08h length %0d beats %0d", tag, extent, length, beats);
        KIND_RECORD_WRITE: return $sformatf("RECORD_WRITE tag %0d extent %08h length %0d beats %0d", tag, extent, length, beats);
        KIND_RECORD_READ:  return $sformatf("RECORD_READ tag %0d space %0d entry %0d epoch %0d extent %08h", tag, space, entry,
                                            epoch, extent);
        default:           return $sformatf("kind %0d tag %0d", kind, tag);
      endcase
    endfunction
  endclass

  class kvt_command;
    int           op = '0;
    int           key_id = '0;
    kvt_key       key;
    logic [16:0]  list_bucket = '0;
    int           value_len = '0;
    logic [511:0] value = '0;
    int           value_beats = '0;
    logic [31:0]  header = '0;
    wide_t        beats[$];
    int           host_id = '0;
    int           arrival = '0;

    // Handshake times
    longint       first_cycle = '0;
    longint       accept_cycle = '0;
    longint       response_cycle = '0;
    bit           accepted = '0;
    bit           done = '0;
    bit           cut = '0;

    // Snapshots for the checks
    int           definite_snapshot = '0;
    longint       definite_since = '0;
    longint       leave_bound = '0;
    longint       pop_epoch = '0;
    int           line_epoch = '0;
    int           placement = '0;
    int           path_moves = '0;
    int           path[$];
    bit           line_quiet = '0;
    int           mutation_epoch = '0;
    bit           mutation_quiet = '0;

    // Results
    int           status = '0;
    bit           unconfirmed = '0;
    bit           refused = '0;
    extent_t      extent = '0;
    logic [12:0]  length = '0;
    int           cmd_tag = '0;
    int           response_beats = '0;
    wide_t        response_data[2];
    int           latency = '0;
    int           accept_bio_beats = '0;
    int           bio_contention = '0;

    function string describe();
      if (op == OP_LIST) begin
        return $sformatf("list host %0d bucket %05h", host_id, list_bucket);
      end
      if (op == OP_STORE) begin
        return $sformatf("store host %0d %s length %0d", host_id, key.name(), value_len);
      end
      return $sformatf("%s host %0d %s", op_name(op), host_id, key.name());
    endfunction
  endclass

  // Keys that share b0 and the fingerprint, ordered as one key
  class kvt_group;
    kvt_command pending[$];
    int         members[$];
  endclass

  class kvt_record;
    kvt_key     key;
    kvt_state   alternative[$];
    kvt_group   group;
    bit         duplicates_allowed = '0;
  endclass

  // One extent leaving a free list, with the windows in which it was
  // appended and taken
  class kvt_take;
    extent_t extent = '0;
    longint  append_low = '0;
    longint  append_high = '0;
    longint  take_low = '0;
    longint  take_high = '0;
    string   what = "";
  endclass

  class kvt_pool;
    longint since[extent_t];
    longint appended_by[extent_t];
    bit     definite[extent_t];
    bit     maybe[extent_t];
    int     definite_count = '0;
    longint definite_since = '0;
    longint pop_activity = '0;
    kvt_take taken[$];

    function new();
      definite_count = 0;
      definite_since = 64'h7FFF_FFFF_FFFF_FFFF;
      pop_activity   = -1000;
    endfunction

    function void add(extent_t extent, bit is_definite, longint now);
      barrier();
      since[extent]    = now;
      appended_by[extent]    = now;
      definite[extent] = is_definite;
      if (is_definite) begin
        if (definite_count == 0) begin
          definite_since = now;
        end
        definite_count++;
      end
    endfunction

    function void remove(extent_t extent);
      barrier();
      if (definite[extent]) begin
        definite_count--;
        if (definite_count == 0) begin
          definite_since = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      end
      since.delete(extent);
      appended_by.delete(extent);
      definite.delete(extent);
    endfunction

    function void clear();
      since.delete();
      appended_by.delete();
      taken.delete();
      definite.delete();
      definite_count = 0;
      definite_since = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction
  endclass

  // Value-cache line knowledge
  typedef enum int {LINE_UNKNOWN, LINE_INVALID, LINE_HOLDS} line_state_t;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class kvt_reference;
    longint      now = '0;
    int          errors = '0;
    int          printed = '0;

    kvt_record   record[$];
    kvt_group    group_of_pair[logic [32:0]];
    kvt_group    groups[$];
    kvt_command  in_flight[int];
    int          arrival = '0;

    // Drive image of the host-queue block: bucket pages and key records
    row_t        page[int];
    record_t     record_image[extent_t];
    int          extent_class[extent_t];

    // Free lists and live extents
    kvt_pool     pool[4];
    int          owner[extent_t];
    bit          reset_candidate[extent_t];
    bit          count_exact = '0;
    int          stores_pending[4];

    // Value cache
    line_state_t line_state[LINES];
    extent_t     line_extent[LINES];
    int          line_key[LINES];
    int          line_touches[LINES];
    int          line_epoch[LINES];
    bit          line_poisoned[LINES];

    // Store and delete activity, for list checks
    int          mutating = '0;
    int          mutation_epoch = '0;

    // Counters since the last core reset
    int          count_commands = '0;
    int          count_hits = '0;
    int          count_refused = '0;
    int          refused_total = '0;
    int          count_reads = '0;
    int          count_reload_reads = '0;
    int          count_full = '0;

    // Stash size, learnt from the reload
    int          stash_entries = '0;
    bit          deletes_seen = '0;

    // Buckets refilled since the last core reset, and stash entries then
    bit          refilled[int];
    bit          stash_at_reset[logic [32:0]];

    // Figures

    function new();
      barrier();
      for (int c = 0; c < 4; c++) begin
        pool[c] = new();
      end
      for (int i = 0; i < LINES; i++) begin
        line_state[i]    = LINE_INVALID;
        line_extent[i]   = '0;
        line_key[i]      = -1;
        line_touches[i]  = 0;
        line_epoch[i]    = 0;
        line_poisoned[i] = 1'b0;
      end
      now            = 0;
      errors         = 0;
      printed        = 0;
      arrival       = 0;
      count_exact    = 1'b1;
      mutating       = 0;
      mutation_epoch = 0;
      stash_entries  = 0;
      deletes_seen   = 1'b0;
      for (int c = 0; c < 4; c++) begin
        stores_pending[c] = 0;
      end
      clear_counters();
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string text);
      errors++;
      if (printed < 40) begin
        $display("ERROR cycle %0d: %s", now, text);
        printed++;
      end
    endfunction

    function void note(string text);
      $display("NOTE cycle %0d: %s", now, text);
    endfunction

    function void clear_counters();
      count_commands     = 0;
      count_hits         = 0;
      count_refused      = 0;
      count_reads        = 0;
      count_reload_reads = 0;
      count_full         = 0;
    endfunction

    // ========================================================================
    // Keys
    // ========================================================================

    // Makes a key of the given length that meets the constraints and whose
    // bucket and fingerprint pair is new, unless sharing is asked for
    function kvt_key new_key(int length, kvt_constraint rules, bit share_pair = 1'b0);
      kvt_key    key;
      kvt_record entry;
      kvt_state  state;
      kvt_group  group;
      bit        solved;
      logic [511:0] solution;
      barrier();
      for (int attempt = 0; attempt < 200; attempt++) begin
        key        = new();
        key.length = length;
        key.bytes  = '0;
        for (int i = 0; i < length; i++) begin
          key.bytes[8*i +: 8] = 8'(random32());
        end
        solved = 1'b1;
        if (rules.size() > 0) begin
          if (length < 8) begin
            $fatal(1, "constrained keys need at least 8 bytes");
          end
          solved = solve_key(key.bytes, length, rules, solution);
          key.bytes = solution;
        end
        if (!solved) begin
          continue;
        end
        key.derive();
        if (!check_rules(key, rules)) begin
          continue;
        end
        if (group_of_pair.exists(key.pair()) != share_pair) begin
          continue;
        end
        if (share_pair && same_key_exists(key)) begin
          continue;
        end
        key.id = record.size();
        if (group_of_pair.exists(key.pair())) begin
          group = group_of_pair[key.pair()];
          key.shares_pair = 1'b1;
          foreach (group.members[i]) begin
            record[group.members[i]].key.shares_pair = 1'b1;
          end
        end else begin
          group = new();
          group_of_pair[key.pair()] = group;
          groups.push_back(group);
        end
        group.members.push_back(key.id);
        entry               = new();
        entry.key           = key;
        entry.group         = group;
        state               = new();
        state.present       = 1'b0;
        state.extent_known  = 1'b1;
        entry.alternative.push_back(state);
        record.push_back(entry);
        return key;
      end
      $fatal(1, $sformatf("no key of %0d bytes found for %0d constraints%s", length, rules.size(), share_pair ? " sharing a pair" : ""));
      return null;
    endfunction

    function bit same_key_exists(kvt_key key);
      kvt_group group;
      barrier();
      group = group_of_pair[key.pair()];
      foreach (group.members[i]) begin
        if (record[group.members[i]].key.length == key.length && record[group.members[i]].key.bytes == key.bytes) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit check_rules(kvt_key key, kvt_constraint rules);
      longint unsigned vector;
      barrier();
      vector = {key.crc_b, key.crc_a};
      for (int i = 0; i < rules.size(); i++) begin
        if ((^(rules.mask[i] & vector)) != rules.target[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function kvt_key key_of(int id);
      return record[id].key;
    endfunction

    function bit is_present(int id);
      return record[id].alternative.size() == 1 && record[id].alternative[0].present;
    endfunction

    function bit is_certain(int id);
      return record[id].alternative.size() == 1 && record[id].alternative[0].extent_known;
    endfunction

    function kvt_state state_of(int id);
      return record[id].alternative[0];
    endfunction

    function int pending_count(int id);
      return record[id].group.pending.size();
    endfunction

    function bit is_absent(int id);
      return record[id].alternative.size() == 1 && !record[id].alternative[0].present;
    endfunction

    // Extents of the entries that match a key: those of every stored key of its group
    function void group_extents(int id, output extent_t definite[$], output extent_t possible[$], output bit certain);
      kvt_group group;
      int       member;
      barrier();
      definite.delete();
      possible.delete();
      certain = 1'b1;
      group   = record[id].group;
      foreach (group.members[i]) begin
        member = group.members[i];
        if (record[member].alternative.size() != 1) begin
          certain = 1'b0;
        end
        foreach (record[member].alternative[a]) begin
          if (!record[member].alternative[a].present) begin
            continue;
          end
          if (!record[member].alternative[a].extent_known) begin
            certain = 1'b0;
            continue;
          end
          if (record[member].alternative.size() == 1) begin
            definite.push_back(record[member].alternative[a].extent);
          end
          possible.push_back(record[member].alternative[a].extent);
        end
      end
    endfunction

    function bit group_unknown_extent(int id);
      kvt_group group;
      barrier();
      group = record[id].group;
      foreach (group.members[i]) begin
        foreach (record[group.members[i]].alternative[a]) begin
          if (record[group.members[i]].alternative[a].present && !record[group.members[i]].alternative[a].extent_known) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Key record on the drive
    function record_t read_record(extent_t extent);
      if (record_image.exists(extent)) begin
        return record_image[extent];
      end
      return '0;
    endfunction

    function void check_extent_bound(string where, extent_t extent, int length);
      barrier();
      if (extent_class.exists(extent) && RECORD_BYTES + length > class_capacity(extent_class[extent])) begin
        fail($sformatf("%s: record and value (%0d bytes) overrun extent %08h of class %0d (%0d bytes)", where,
                       RECORD_BYTES + length, extent, extent_class[extent], class_capacity(extent_class[extent])));
      end
    endfunction

    // A record write was accepted with its last data beat
    function void apply_record_write(kvt_message message);
      record_t written;
      barrier();
      written = '0;
      foreach (message.data[k]) begin
        written[128*k +: 128] = message.data[k];
      end
      if (written[127:6] != '0) begin
        fail($sformatf("%s: record beat 0 bits 127:6 set (%h)", message.describe(), written[127:0]));
      end
      check_extent_bound(message.describe(), message.extent, int'(message.length));
      record_image[message.extent] = written;
    endfunction

    // Places a key on the drive before a reset, as an existing entry
    function bit preload(int id, int where, extent_t extent, int length, int stash_index);
      kvt_key   key;
      kvt_state state;
      int       address;
      row_t     row;
      barrier();
      key = record[id].key;
      if (where == SPACE_STASH) begin
        address = (SPACE_STASH << 17) | stash_index;
        if (page.exists(address)) begin
          row = page[address];
          if (row[127]) begin
            return 1'b0;
          end
        end
        row          = '0;
        row[127]     = 1'b1;
        row[76:60]   = key.b0;
        row[59:0]    = make_slot(key.fp, extent, 13'(length));
        page[address] = row;
      end else begin
        address = (where << 17) | ((where == SPACE_TABLE0) ? key.b0 : key.b1);
        row = '0;
        if (page.exists(address)) begin
          row = page[address];
        end
        if (row[59:44] == 16'h0) begin
          row[59:0] = make_slot(key.fp, extent, 13'(length));
        end else if (row[119:104] == 16'h0) begin
          row[119:60] = make_slot(key.fp, extent, 13'(length));
        end else begin
          return 1'b0;
        end
        page[address] = row;
      end
      state              = new();
      state.present      = 1'b1;
      state.extent_known = 1'b1;
      state.extent       = extent;
      state.length       = 13'(length);
      state.value        = '0;
      state.value_beats  = 0;
      record[id].alternative.delete();
      record[id].alternative.push_back(state);
      owner[extent] = id;
      record_image[extent] = key.record();
      extent_class[extent] = size_class(length);
      return 1'b1;
    endfunction

    // ========================================================================
    // Commands
    // ========================================================================

    function kvt_command make_command(int op, int key_id, int value_len = 0);
      kvt_command command;
      barrier();
      command            = new();
      command.op         = op;
      command.key_id     = key_id;
      if (key_id >= 0) begin
        command.key = record[key_id].key;
      end
      command.value_len  = value_len;
      command.value      = '0;
      command.value_beats = 0;
      if (op == OP_STORE && value_len <= 64) begin
        for (int i = 0; i < value_len; i++) begin
          command.value[8*i +: 8] = 8'(random32());
        end
        command.value_beats = (value_len > 32) ? 2 : 1;
      end
      command.list_bucket = '0;
      command.status      = -1;
      return command;
    endfunction

    // Header and beats, built when the host id is known
    function void build_beats(kvt_command command, bit noisy);
      logic [5:0]  key_field;
      logic [12:0] value_field;
      wide_t       beat;
      barrier();
      command.beats.delete();
      key_field   = (command.op != OP_LIST) ? 6'(command.key.length - 1) : 6'(random32());
      value_field = 13'(command.value_len);
      if (command.op != OP_STORE && noisy) begin
        value_field = 13'(random32());
      end
      if (command.op == OP_LIST && !noisy) begin
        key_field = '0;
      end
      command.header = {2'(command.op), key_field, value_field, 11'(command.host_id)};
      if (command.op == OP_LIST) begin
        beat = noisy ? random_wide() : '0;
        beat[16:0] = command.list_bucket;
        command.beats.push_back(beat);
        return;
      end
      command.beats.push_back(command.key.bytes[255:0]);
      if (command.key.length > 32) begin
        command.beats.push_back(command.key.bytes[511:256]);
      end
      if (command.op == OP_STORE && command.value_len <= 64) begin
        command.beats.push_back(command.value[255:0]);
        if (command.value_len > 32) begin
          command.beats.push_back(command.value[511:256]);
        end
      end
    endfunction

    // First beat accepted
    function void begin_command(kvt_command command);
      int c;
      barrier();
      command.first_cycle = now;
      command.arrival    = arrival++;
      in_flight[command.host_id] = command;
      if (command.op == OP_LIST) begin
        command.mutation_quiet = (mutating == 0);
        command.mutation_epoch = mutation_epoch;
        return;
      end
      record[command.key_id].group.pending.push_back(command);
      command.placement = PLACE_FREE;
      command.path_moves = PATH_UNKNOWN;
      if (command.op == OP_STORE && mutating == 0 && record[command.key_id].group.pending.size() == 1 &&
          is_absent(command.key_id)) begin
        command.placement = expected_placement(command.key);
        command.path_moves = insert_path(command.key, command.path);
      end
      if (command.op == OP_STORE || command.op == OP_DELETE) begin
        mutating++;
        mutation_epoch++;
        command.mutation_epoch = mutation_epoch;
        touch_line(command.key.line, 1'b1);
      end
      if (command.op == OP_DELETE) begin
        deletes_seen = 1'b1;
      end
      if (command.op == OP_STORE) begin
        c = size_class(command.value_len);
        command.definite_snapshot = pool[c].definite_count - stores_pending[c];
        command.definite_since    = pool[c].definite_since;
        command.pop_epoch         = pool[c].pop_activity;
        if (command.value_len != 0) begin
          stores_pending[c]++;
        end
      end
      if (command.op == OP_RETRIEVE) begin
        command.line_epoch = line_epoch[command.key.line];
        command.line_quiet = (line_touches[command.key.line] == 0);
      end
    endfunction

    // Where an insert must go, judged on the drive image before it starts.
    // PLACE_MOVE means that every entry of both buckets has a free alternate on
    // a row the chain does not hold, so the first move of any chain succeeds.
    function int expected_placement(kvt_key key);
      row_t        home[2];
      row_t        other;
      logic [16:0] bucket[2];
      logic [16:0] alternate;
      logic [15:0] fp;
      bit          every;
      barrier();
      bucket[0] = key.b0;
      bucket[1] = key.b1;
      home[0]   = read_page(SPACE_TABLE0, key.b0);
      home[1]   = read_page(SPACE_TABLE1, key.b1);
      if (home[0][59:44] == '0 || home[0][119:104] == '0) begin
        return PLACE_B0;
      end
      if (home[1][59:44] == '0 || home[1][119:104] == '0) begin
        return PLACE_B1;
      end
      every = 1'b1;
      for (int t = 0; t < 2; t++) begin
        for (int slot = 0; slot < 2; slot++) begin
          fp        = home[t][60 * slot + 44 +: 16];
          alternate = bucket[t] ^ partner_offset(fp);
          if (alternate[9:0] == bucket[1 - t][9:0]) begin
            every = 1'b0;
          end else begin
            other = read_page(1 - t, alternate);
            if (other[59:44] != '0 && other[119:104] != '0) begin
              every = 1'b0;
            end
          end
        end
      end
      return every ? PLACE_MOVE : PLACE_FREE;
    endfunction

    // Moves of the one path that an insert follows: from b0 in table 0, the
    // victim at move i is slot (i - 1) mod 2, or the other slot when the
    // victim's alternate lies on a held row. Held are the rows of b0 in table
    // 0, of b1 in table 1 and of every bucket on the path. Returns the move
    // that reaches a free slot, 0 when a home has one, and PATH_STASH when the
    // entry goes to the stash.
    function int insert_path(kvt_key key, ref int path[$]);
      row_t        row;
      logic [16:0] bucket;
      logic [16:0] alternate;
      int          table_index;
      int          victim;
      int          held[$];
      barrier();
      row = read_page(SPACE_TABLE0, key.b0);
      if (row[59:44] == '0 || row[119:104] == '0) begin
        return 0;
      end
      row = read_page(SPACE_TABLE1, key.b1);
      if (row[59:44] == '0 || row[119:104] == '0) begin
        return 0;
      end
      held.push_back({1'b0, key.b0[9:0]});
      held.push_back({1'b1, key.b1[9:0]});
      table_index = SPACE_TABLE0;
      bucket      = key.b0;
      path.delete();
      path.push_back((SPACE_TABLE0 << 17) | int'(key.b0));
      for (int move = 1; move <= 8; move++) begin
        row       = read_page(table_index, bucket);
        victim    = (move - 1) % 2;
        alternate = bucket ^ partner_offset(row[60 * victim + 44 +: 16]);
        if (row_held(held, 1 - table_index, alternate)) begin
          victim    = 1 - victim;
          alternate = bucket ^ partner_offset(row[60 * victim + 44 +: 16]);
          if (row_held(held, 1 - table_index, alternate)) begin
            return PATH_STASH;
          end
        end
        table_index = 1 - table_index;
        bucket      = alternate;
        held.push_back({table_index[0], bucket[9:0]});
        path.push_back((table_index << 17) | int'(bucket));
        row = read_page(table_index, bucket);
        if (row[59:44] == '0 || row[119:104] == '0) begin
          return move;
        end
      end
      return PATH_STASH;
    endfunction

    function bit row_held(int held[$], int table_index, logic [16:0] bucket);
      foreach (held[i]) begin
        if (held[i] == {table_index[0], bucket[9:0]}) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_placement(kvt_command command, int status, kvt_message messages[$], extent_t extent);
      bit    in_stash;
      bit    in_b0;
      bit    in_b1;
      row_t  row;
      string name;
      barrier();
      if (mutation_epoch != command.mutation_epoch + 1 || command.path_moves == PATH_UNKNOWN ||
          (command.placement == PLACE_FREE && command.path_moves == 0)) begin
        return;
      end
      name     = command.describe();
      in_stash = 1'b0;
      in_b0    = 1'b0;
      in_b1    = 1'b0;
      foreach (messages[i]) begin
        if (messages[i].kind == KIND_BUCKET_WRITE) begin
          row = messages[i].data[0];
          if (messages[i].space == SPACE_STASH && row[127] && row[76:60] == command.key.b0 &&
              row[59:0] == make_slot(command.key.fp, extent, 13'(command.value_len))) begin
            in_stash = 1'b1;
          end
          if (messages[i].space == SPACE_TABLE0 && messages[i].bucket == command.key.b0 &&
              (row[59:0] == make_slot(command.key.fp, extent, 13'(command.value_len)) ||
               row[119:60] == make_slot(command.key.fp, extent, 13'(command.value_len)))) begin
            in_b0 = 1'b1;
          end
          if (messages[i].space == SPACE_TABLE1 && messages[i].bucket == command.key.b1 &&
              (row[59:0] == make_slot(command.key.fp, extent, 13'(command.value_len)) ||
               row[119:60] == make_slot(command.key.fp, extent, 13'(command.value_len)))) begin
            in_b1 = 1'b1;
          end
        end
      end
      if (command.path_moves > 0 && (status == STATUS_INDEX_FULL || (status == STATUS_OK && in_stash))) begin
        fail($sformatf("%s: %s although its path reaches a free slot at move %0d", name,
                       (status == STATUS_INDEX_FULL) ? "INDEX_FULL" : "put in the stash", command.path_moves));
      end
      if (command.path_moves == PATH_STASH && status == STATUS_OK && table_rows_changed(messages)) begin
        fail($sformatf("%s: cuckoo moves made although its path holds no free slot within eight moves", name));
      end
      if (command.path_moves > 0 && status == STATUS_OK && !in_stash) begin
        check_path_writes(command, messages);
      end
      if (command.placement == PLACE_FREE) begin
        return;
      end
      if (status == STATUS_INDEX_FULL) begin
        fail($sformatf("%s: INDEX_FULL although %s", name, placement_name(command.placement)));
      end else if (status == STATUS_OK && in_stash) begin
        fail($sformatf("%s: put in the stash although %s", name, placement_name(command.placement)));
      end else if (status == STATUS_OK && command.placement == PLACE_B0 && !in_b0) begin
        fail($sformatf("%s: not put in bucket b0 although it had a free slot", name));
      end else if (status == STATUS_OK && command.placement == PLACE_B1 && !in_b1) begin
        fail($sformatf("%s: not put in bucket b1 although b0 was full and b1 had a free slot", name));
      end
    endfunction

    // The moves write exactly the rows of the path's buckets
    function void check_path_writes(kvt_command command, kvt_message messages[$]);
      bit written[int];
      int address;
      barrier();
      foreach (messages[i]) begin
        if (messages[i].kind != KIND_BUCKET_WRITE || messages[i].space == SPACE_STASH) begin
          continue;
        end
        address = (messages[i].space << 17) | int'(messages[i].bucket);
        written[address] = 1'b1;
        if (find_int(command.path, address) < 0) begin
          fail($sformatf("%s: %s lies off its path of %0d moves", command.describe(), messages[i].describe(),
                         command.path_moves));
        end
      end
      foreach (command.path[i]) begin
        if (!written.exists(command.path[i])) begin
          fail($sformatf("%s: no BUCKET_WRITE of space %0d bucket %05h on its path of %0d moves", command.describe(),
                         command.path[i] >> 17, 17'(command.path[i]), command.path_moves));
        end
      end
    endfunction

    function int find_int(int values[$], int value);
      foreach (values[i]) begin
        if (values[i] == value) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit table_rows_changed(kvt_message messages[$]);
      barrier();
      foreach (messages[i]) begin
        if (messages[i].kind == KIND_BUCKET_WRITE && messages[i].space != SPACE_STASH && messages[i].changed) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string placement_name(int placement);
      case (placement)
        PLACE_B0: return "bucket b0 had a free slot";
        PLACE_B1: return "bucket b1 had a free slot";
        default:  return "every entry of both buckets could move in one step";
      endcase
    endfunction

    // Last beat accepted
    function void accept_command(kvt_command command);
      command.accepted     = 1'b1;
      command.accept_cycle = now;
      command.leave_bound  = now + INGRESS_SLACK;
      count_commands++;
    endfunction

    // A store that takes an extent leaves ingress behind the record and value
    // writes of the store before it, so its extent may be taken up to
    // INGRESS_SLACK cycles after the last such write that ended before its own
    longint store_writes_done[$];

    function void note_store_write(longint cycle);
      store_writes_done.push_back(cycle);
    endfunction

    function longint store_write_before(longint cycle);
      for (int i = store_writes_done.size() - 1; i >= 0; i--) begin
        if (store_writes_done[i] < cycle) begin
          return store_writes_done[i];
        end
      end
      return '0;
    endfunction

    function void touch_line(int index, bit start);
      barrier();
      line_epoch[index]++;
      if (start) begin
        line_touches[index]++;
        if (line_touches[index] > 1) begin
          line_poisoned[index] = 1'b1;
        end
      end else begin
        line_touches[index]--;
      end
    endfunction

    function void end_mutation(kvt_command command);
      int c;
      barrier();
      if (command.op == OP_STORE || command.op == OP_DELETE) begin
        mutating--;
        mutation_epoch++;
        touch_line(command.key.line, 1'b0);
      end
      if (command.op == OP_STORE && command.value_len != 0) begin
        c = size_class(command.value_len);
        stores_pending[c]--;
      end
    endfunction

    // ========================================================================
    // Block I/O messages
    // ========================================================================

    function row_t read_page(int space, logic [16:0] bucket);
      int address;
      address = (space << 17) | int'(bucket);
      if (page.exists(address)) begin
        return page[address];
      end
      return '0;
    endfunction

    // Checks a command beat's fixed fields and its beat count
    function void check_message_head(kvt_message message, bit reload_phase);
      row_t  head;
      string name;
      barrier();
      head = message.head;
      name = message.describe();
      case (message.kind)
        KIND_BUCKET_READ, KIND_BUCKET_WRITE: begin
          if (message.space > 2) begin
            fail($sformatf("%s: space %0d", name, message.space));
          end
          if (message.space == SPACE_STASH && message.bucket >= STASH_MAX) begin
            fail($sformatf("%s: stash entry out of range", name));
          end
          if (message.kind == KIND_BUCKET_READ && head[94:0] != '0) begin
            fail($sformatf("%s: unused bits 94:0 = %h", name, head[94:0]));
          end
          if (message.kind == KIND_BUCKET_WRITE && head[95:0] != '0) begin
            fail($sformatf("%s: unused bits 95:0 = %h", name, head[95:0]));
          end
          if (message.kind == KIND_BUCKET_READ && message.beats != 0) begin
            fail($sformatf("%s: beats %0d, expected 0", name, message.beats));
          end
          if (message.kind == KIND_BUCKET_WRITE && message.beats != 1) begin
            fail($sformatf("%s: beats %0d, expected 1", name, message.beats));
          end
        end
        KIND_VALUE_READ, KIND_VALUE_WRITE: begin
          if (head[117:99] != '0 || head[95:44] != '0) begin
            fail($sformatf("%s: unused bits set in %h", name, head));
          end
          if (message.length == 0) begin
            fail($sformatf("%s: length 0", name));
          end
          if (message.kind == KIND_VALUE_READ && message.beats != 0) begin
            fail($sformatf("%s: beats %0d, expected 0", name, message.beats));
          end
          if (message.kind == KIND_VALUE_WRITE) begin
            if (message.length > 64) begin
              fail($sformatf("%s: VALUE_WRITE for a value longer than 64 bytes", name));
            end else if (message.beats != (int'(message.length) + 15) / 16) begin
              fail($sformatf("%s: expected %0d data beats", name, (int'(message.length) + 15) / 16));
            end
          end
        end
        KIND_RECORD_WRITE: begin
          if (head[117:99] != '0 || head[95:44] != '0) begin
            fail($sformatf("%s: unused bits set in %h", name, head));
          end
          if (message.beats != RECORD_BEATS) begin
            fail($sformatf("%s: beats %0d, expected %0d", name, message.beats, RECORD_BEATS));
          end
          if (message.length == 0) begin
            fail($sformatf("%s: length 0", name));
          end
        end
        KIND_RECORD_READ: begin
          if (message.space > 2) begin
            fail($sformatf("%s: space %0d", name, message.space));
          end
          if (message.space != SPACE_STASH && message.entry > 1) begin
            fail($sformatf("%s: slot %0d of a table space", name, message.entry));
          end
          if (message.space == SPACE_STASH && (message.entry >= STASH_MAX ||
              (stash_entries > 0 && message.entry >= stash_entries))) begin
            fail($sformatf("%s: stash entry out of range", name));
          end
          if (head[115:104] != '0 || head[94:44] != '0 || head[12:0] != '0) begin
            fail($sformatf("%s: unused bits set in %h", name, head));
          end
          if (message.beats != 0) begin
            fail($sformatf("%s: beats %0d, expected 0", name, message.beats));
          end
        end
        default: begin
          fail($sformatf("block I/O command beat with kind %0d: %h", message.kind, head));
        end
      endcase
      if (reload_phase && !(message.kind == KIND_BUCKET_READ && message.space == SPACE_STASH)) begin
        fail($sformatf("%s during the reset sweep or stash reload", name));
      end
    endfunction

    // Finds the key that a slot at a drive location stands for
    function int slot_owner(int space, logic [16:0] bucket, logic [59:0] slot, output logic [16:0] b0);
      logic [15:0] fp;
      kvt_group    group;
      barrier();
      fp = slot[59:44];
      b0 = (space == SPACE_TABLE1) ? (bucket ^ partner_offset(fp)) : bucket;
      if (!group_of_pair.exists({b0, fp})) begin
        return -1;
      end
      group = group_of_pair[{b0, fp}];
      if (owner.exists(slot[43:13])) begin
        foreach (group.members[i]) begin
          if (group.members[i] == owner[slot[43:13]]) begin
            return owner[slot[43:13]];
          end
        end
      end
      foreach (group.members[i]) begin
        if (find_alternative(group.members[i], 1'b1, slot[43:13], slot[12:0]) >= 0) begin
          return group.members[i];
        end
      end
      foreach (group.members[i]) begin
        if (slot_plausible(group.members[i], slot)) begin
          return group.members[i];
        end
      end
      return group.members[0];
    endfunction

    // The slot may show the key's state or that of a store in flight
    function bit slot_plausible(int id, logic [59:0] slot);
      barrier();
      foreach (record[id].alternative[i]) begin
        if (record[id].alternative[i].present && record[id].alternative[i].length == slot[12:0]) begin
          if (!record[id].alternative[i].extent_known || record[id].alternative[i].extent == slot[43:13]) begin
            return 1'b1;
          end
        end
      end
      foreach (record[id].group.pending[i]) begin
        if (record[id].group.pending[i].key_id == id && record[id].group.pending[i].op == OP_STORE &&
            record[id].group.pending[i].value_len == int'(slot[12:0])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_slot(string where, int space, logic [16:0] bucket, logic [59:0] slot);
      int          id;
      logic [16:0] b0;
      barrier();
      if (slot[59:44] == 16'h0) begin
        if (slot != '0) begin
          fail($sformatf("%s: empty slot not cleared (%h)", where, slot));
        end
        return;
      end
      id = slot_owner(space, bucket, slot, b0);
      if (id < 0) begin
        fail($sformatf("%s: slot %h belongs to no key (b0 %05h)", where, slot, b0));
        return;
      end
      if (!slot_plausible(id, slot)) begin
        fail($sformatf("%s: slot extent %08h length %0d does not match %s (%s)%s",
                       where, slot[43:13], slot[12:0], record[id].key.name(), record[id].alternative[0].describe(),
                       record[id].key.shares_pair ? ", another key shares its b0 and fingerprint" : ""));
      end
    endfunction

    // A bucket write was accepted with its data beat
    function void apply_write(kvt_message message);
      int    address;
      row_t  row;
      row_t  old;
      string where;
      barrier();
      row     = message.data[0];
      address = (message.space << 17) | int'(message.bucket);
      where   = message.describe();
      if (message.space == SPACE_STASH) begin
        if (row[127]) begin
          if (row[126:77] != '0) begin
            fail($sformatf("%s: stash page bits 126:77 set (%h)", where, row));
          end
          if (row[59:44] == 16'h0) begin
            fail($sformatf("%s: stash page in use with fingerprint 0", where));
          end else begin
            check_slot(where, SPACE_TABLE0, row[76:60], row[59:0]);
          end
        end
      end else begin
        if (row[127:120] != '0) begin
          fail($sformatf("%s: valid and tag bits set on the drive (%h)", where, row[127:120]));
        end
        check_slot(where, message.space, message.bucket, row[59:0]);
        check_slot(where, message.space, message.bucket, row[119:60]);
      end
      old = '0;
      if (page.exists(address)) begin
        old = page[address];
      end
      message.changed = (old != row);
      message.old_row = old;
      page[address]   = row;
    endfunction

    // ========================================================================
    // Responses
    // ========================================================================

    function bit first_waits_for(kvt_command earlier, kvt_command later);
      barrier();
      if (earlier.op == OP_STORE || earlier.op == OP_DELETE) begin
        return 1'b1;
      end
      return later.op != OP_RETRIEVE;
    endfunction

    // Order among commands on one key, or on keys that share b0 and the fingerprint
    function void check_order(kvt_command command);
      kvt_group  entry;
      int        position;
      barrier();
      entry    = record[command.key_id].group;
      position = -1;
      foreach (entry.pending[i]) begin
        if (entry.pending[i] == command) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("%s: response for a command not pending on its key", command.describe()));
        return;
      end
      for (int i = 0; i < position; i++) begin
        if (first_waits_for(entry.pending[i], command)) begin
          fail($sformatf("%s completed before the earlier %s on the %s", command.describe(),
                         entry.pending[i].describe(), (entry.pending[i].key_id == command.key_id) ? "same key" :
                         "same b0 and fingerprint"));
        end
      end
      entry.pending.delete(position);
    endfunction

    // Messages of one command, sorted by kind
    function void count_messages(kvt_message messages[$], output int reads, output int writes,
                                 output int changed, output int value_reads, output int value_writes);
      barrier();
      reads        = 0;
      writes       = 0;
      changed      = 0;
      value_reads  = 0;
      value_writes = 0;
      foreach (messages[i]) begin
        case (messages[i].kind)
          KIND_BUCKET_READ:  reads++;
          KIND_BUCKET_WRITE: begin
            writes++;
            if (messages[i].changed) begin
              changed++;
            end
          end
          KIND_VALUE_READ:   value_reads++;
          KIND_VALUE_WRITE:  value_writes++;
          default: begin
          end
        endcase
      end
    endfunction

    function bit value_beat_matches(kvt_message message, logic [511:0] value);
      barrier();
      for (int k = 0; k < message.data.size(); k++) begin
        if (message.data[k] != value[128*k +: 128]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Extent given to a store, or found in a free list
    function void take_extent(kvt_command command, extent_t extent, string what);
      int c;
      barrier();
      c = size_class(command.value_len);
      if (owner.exists(extent)) begin
        fail($sformatf("%s: %s extent %08h is live, held by %s", command.describe(), what, extent,
                       record[owner[extent]].key.name()));
        return;
      end
      if (!pool[c].since.exists(extent) && pool[c].maybe.exists(extent)) begin
        pool[c].maybe.delete(extent);
        return;
      end
      if (!pool[c].since.exists(extent)) begin
        for (int other = 0; other < 4; other++) begin
          if (pool[other].since.exists(extent)) begin
            fail($sformatf("%s: %s extent %08h is from class %0d, expected class %0d", command.describe(),
                           what, extent, other, c));
            pool[other].remove(extent);
            return;
          end
        end
        fail($sformatf("%s: %s extent %08h was never pushed or freed", command.describe(), what, extent));
        return;
      end
      if (pool[c].since[extent] > command.leave_bound) begin
        fail($sformatf("%s: %s extent %08h given at ingress (by cycle %0d) before it was freed or pushed (cycle %0d)",
                       command.describe(), what, extent, command.leave_bound, pool[c].since[extent]));
      end
      check_fifo(c, extent, command.first_cycle, command.leave_bound, command.describe());
      pool[c].remove(extent);
    endfunction

    // A store that ends INDEX_FULL returns an extent that its response does
    // not name, so every extent of the list may now stand behind it
    function void returned_unknown(int c);
      barrier();
      foreach (pool[c].appended_by[extent]) begin
        pool[c].appended_by[extent] = 64'h3FFF_FFFF_FFFF_FFFF;
      end
    endfunction

    // A return is appended some time after the freeing response, and waits
    // while the list is full
    function void free_extent(extent_t extent, int length);
      int c;
      barrier();
      if (owner.exists(extent)) begin
        owner.delete(extent);
      end
      c = size_class(length);
      pool[c].add(extent, 1'b0, now);
      pool[c].appended_by[extent] = now + RETURN_SLACK;
      if (pool[c].since.size() + 16 >= LIST_CAPACITY) begin
        pool[c].appended_by[extent] = 64'h3FFF_FFFF_FFFF_FFFF;
      end
    endfunction

    // Line knowledge after a store or delete has finished
    function void line_after(kvt_command command, int status);
      int index;
      barrier();
      index = command.key.line;
      if (line_poisoned[index] || status != STATUS_OK) begin
        line_poisoned[index] = 1'b1;
        line_state[index]    = LINE_UNKNOWN;
      end else if (command.op == OP_STORE) begin
        line_state[index]  = (command.value_len <= 64) ? LINE_HOLDS : LINE_INVALID;
        line_extent[index] = command.extent;
        line_key[index]    = command.key_id;
      end else if (command.op == OP_DELETE) begin
        if (line_state[index] == LINE_HOLDS && line_extent[index] == command.extent) begin
          line_state[index] = LINE_INVALID;
        end
      end
      if (line_touches[index] == 0) begin
        line_poisoned[index] = 1'b0;
      end
    endfunction

    function int find_alternative(int id, bit present, extent_t extent, logic [12:0] length);
      barrier();
      foreach (record[id].alternative[i]) begin
        if (record[id].alternative[i].present != present) begin
          continue;
        end
        if (!present) begin
          return i;
        end
        if (record[id].alternative[i].length != length) begin
          continue;
        end
        if (record[id].alternative[i].extent_known && record[id].alternative[i].extent != extent) begin
          continue;
        end
        return i;
      end
      return -1;
    endfunction

    // Checks one response against the model and the messages tagged with it
    function void respond(kvt_command command, int status, int tag, int beats, wide_t data0, wide_t data1,
                          bit unconfirmed, kvt_message messages[$], longint response_valid, longint response_accept);
      int          reads;
      int          writes;
      int          changed;
      int          value_reads;
      int          value_writes;
      int          id;
      int          index;
      int          c;
      kvt_state    state;
      kvt_state    current;
      extent_t     extent;
      logic [12:0] length;
      string       name;
      bit          certain;
      kvt_message  record_reads[$];
      kvt_message  record_writes[$];
      kvt_message  value_read;
      extent_t     definite[$];
      extent_t     possible[$];
      extent_t     left[$];
      bit          group_certain;
      bit          any_extent;
      bit          line_known;
      bit          cached_expected;
      int          line;
      barrier();

      command.done           = 1'b1;
      command.status         = status;
      command.unconfirmed    = unconfirmed;
      command.cmd_tag        = tag;
      command.response_beats = beats;
      command.response_cycle = response_accept;
      command.response_data[0] = data0;
      command.response_data[1] = data1;
      extent = data0[43:13];
      length = data0[12:0];
      name   = command.describe();
      in_flight.delete(command.host_id);

      // Messages of this command
      value_read = null;
      foreach (messages[i]) begin
        if (messages[i].accept_cycle < command.first_cycle) begin
          fail($sformatf("%s: %s (cycle %0d) was sent before the command arrived", name, messages[i].describe(),
                         messages[i].accept_cycle));
        end
        if (messages[i].kind != KIND_BUCKET_READ && messages[i].last_cycle > response_accept) begin
          fail($sformatf("%s: %s accepted after the response", name, messages[i].describe()));
        end
        if (messages[i].kind == KIND_RECORD_READ) begin
          record_reads.push_back(messages[i]);
          if (!messages[i].replied || messages[i].reply_cycle > response_accept) begin
            fail($sformatf("%s: response before the reply to %s", name, messages[i].describe()));
          end
        end
        if (messages[i].kind == KIND_RECORD_WRITE) begin
          record_writes.push_back(messages[i]);
          if (store_write_before(messages[i].accept_cycle) + INGRESS_SLACK > command.leave_bound) begin
            command.leave_bound = store_write_before(messages[i].accept_cycle) + INGRESS_SLACK;
          end
        end
        if (messages[i].kind == KIND_VALUE_READ) begin
          value_read = messages[i];
        end
      end
      count_messages(messages, reads, writes, changed, value_reads, value_writes);
      if (beats == 2 && !(command.op == OP_RETRIEVE && status == STATUS_OK)) begin
        fail($sformatf("%s: two-beat response with status %s", name, status_name(status)));
      end
      if (unconfirmed && !(command.op == OP_RETRIEVE && status == STATUS_OK && beats == 1)) begin
        fail($sformatf("%s: unconfirmed bit set in a %0d-beat %s response", name, beats, status_name(status)));
      end
      if (beats == 1 && command.op != OP_LIST && data0[255:44] != '0) begin
        fail($sformatf("%s: response data bits 255:44 not zero (%h)", name, data0[255:44]));
      end
      if (status == STATUS_NOT_FOUND || status == STATUS_NO_EXTENT || status == STATUS_BAD_LENGTH) begin
        if (data0 != '0) begin
          fail($sformatf("%s: %s response carries data %h", name, status_name(status), data0[43:0]));
        end
      end

      check_cache_source(command, status);

      // List
      if (command.op == OP_LIST) begin
        if (record_reads.size() != 0 || record_writes.size() != 0) begin
          fail($sformatf("%s: record messages for a list", name));
        end
        count_commands_list(command, status, data0, changed, value_reads, value_writes);
        return;
      end

      check_order(command);
      end_mutation(command);
      id      = command.key_id;
      certain = is_certain(id) || is_absent(id);
      current = record[id].alternative[0];
      group_extents(id, definite, possible, group_certain);
      any_extent = group_unknown_extent(id);
      check_replies_first(command, record_reads, messages);

      case (command.op)

        // ====================================================================
        OP_STORE: begin
          c = size_class(command.value_len);
          if (value_reads != 0) begin
            fail($sformatf("%s: VALUE_READ sent for a store", name));
          end
          if (command.value_len == 0) begin
            if (status != STATUS_BAD_LENGTH) begin
              fail($sformatf("%s: status %s, expected BAD_LENGTH", name, status_name(status)));
            end
          end else if (status == STATUS_BAD_LENGTH) begin
            fail($sformatf("%s: BAD_LENGTH for a nonzero length", name));
          end
          if (status == STATUS_NO_EXTENT) begin
            if (command.definite_snapshot > 0 &&
                command.definite_since <= command.first_cycle - INGRESS_SLACK &&
                command.pop_epoch < command.first_cycle - INGRESS_SLACK &&
                pool[c].pop_activity < command.first_cycle - INGRESS_SLACK) begin
              fail($sformatf("%s: NO_EXTENT while class %0d held %0d extents", name, c, command.definite_snapshot));
            end
          end
          if (status != STATUS_OK && status != STATUS_INDEX_FULL && changed != 0) begin
            fail($sformatf("%s: %0d rows changed by a store that ended %s", name, changed, status_name(status)));
          end
          if (status == STATUS_NO_EXTENT || status == STATUS_BAD_LENGTH) begin
            if (value_writes != 0 || record_writes.size() != 0) begin
              fail($sformatf("%s: VALUE_WRITE or RECORD_WRITE for a store that ended %s", name, status_name(status)));
            end
            if (record_reads.size() != 0) begin
              check_record_reads(command, record_reads, definite, group_certain, possible, any_extent);
            end
          end
          check_placement(command, status, messages, extent);
          if (status == STATUS_INDEX_FULL) begin
            count_full++;
            returned_unknown(c);
            if (changed != 0) begin
              fail($sformatf("%s: INDEX_FULL changed %0d rows", name, changed));
            end
            if (!(current.present === 1'b0) || !certain) begin
              if (current.present) begin
                fail($sformatf("%s: INDEX_FULL for a key that is present", name));
              end
            end
            check_record_reads(command, record_reads, definite, group_certain, possible, any_extent);
            check_record_write(command, record_writes, '0, 1'b0, 1'b1);
            check_value_writes(command, messages, 1'b1, '0);
          end
          if (status == STATUS_OK) begin
            if (length != 13'(command.value_len)) begin
              fail($sformatf("%s: response length %0d", name, length));
            end
            command.extent = extent;
            command.length = length;
            take_extent(command, extent, "new");
            if (changed == 0) begin
              fail($sformatf("%s: OK without a changed bucket row on the drive", name));
            end
            check_record_reads(command, record_reads, definite, group_certain, possible, any_extent);
            check_record_write(command, record_writes, extent, 1'b1, 1'b0);
            check_value_writes(command, messages, 1'b0, extent);

            // Old extent returns to its list
            foreach (record[id].alternative[i]) begin
              state = record[id].alternative[i];
              if (state.present && state.extent_known && record[id].alternative.size() == 1) begin
                free_extent(state.extent, state.length);
              end
            end
            if (record[id].alternative.size() > 1 || (current.present && !current.extent_known)) begin
              count_exact = 1'b0;
            end
            state              = new();
            state.present      = 1'b1;
            state.extent_known = 1'b1;
            state.extent       = extent;
            state.length       = length;
            state.value        = command.value;
            state.value_beats  = command.value_beats;
            record[id].alternative.delete();
            record[id].alternative.push_back(state);
            record[id].duplicates_allowed = 1'b0;
            owner[extent] = id;
          end else if (status != STATUS_INDEX_FULL && status != STATUS_NO_EXTENT && status != STATUS_BAD_LENGTH) begin
            fail($sformatf("%s: status %s", name, status_name(status)));
          end
          line_after(command, status);
        end

        // ====================================================================
        OP_RETRIEVE: begin
          if (value_writes != 0 || changed != 0 || record_writes.size() != 0) begin
            fail($sformatf("%s: a retrieve changed the drive (%0d value writes, %0d record writes, %0d rows)", name,
                           value_writes, record_writes.size(), changed));
          end

          // Matches left after the value-cache line
          line       = command.key.line;
          line_known = command.line_quiet && line_epoch[line] == command.line_epoch && line_state[line] != LINE_UNKNOWN;
          cached_expected = 1'b0;
          foreach (definite[i]) begin
            if (line_known && line_state[line] == LINE_HOLDS && line_extent[line] == definite[i]) begin
              if (line_key[line] == id) begin
                cached_expected = 1'b1;
              end
              continue;
            end
            left.push_back(definite[i]);
          end

          if (beats == 2) begin
            if (record_reads.size() != 0 || value_reads != 0) begin
              fail($sformatf("%s: cached value returned after %0d record reads and %0d value reads", name,
                             record_reads.size(), value_reads));
            end
            count_hits++;
            index = find_alternative_value(id);
            if (index < 0) begin
              fail($sformatf("%s: cached value returned, expected %s", name, current.describe()));
            end else begin
              check_cached_value(command, record[id].alternative[index], data0, data1, value_reads);
              command.extent = record[id].alternative[index].extent;
              command.length = record[id].alternative[index].length;
            end
          end else if (status == STATUS_OK && unconfirmed) begin
            count_hits++;
            if (record_reads.size() != 0) begin
              fail($sformatf("%s: unconfirmed response after %0d record reads", name, record_reads.size()));
            end
            if (group_certain && line_known && left.size() != 1) begin
              fail($sformatf("%s: unconfirmed VALUE_READ with %0d matches left after the value-cache line", name,
                             left.size()));
            end
            if (group_certain && !line_known && definite.size() > 2) begin
              fail($sformatf("%s: unconfirmed VALUE_READ with %0d matches", name, definite.size()));
            end
            check_value_read(command, messages, extent, length, value_reads);

            // Network side: the record at the head of the extent against the key
            if (value_read != null && value_read.record_known && value_read.record != command.key.record()) begin
              command.refused = 1'b1;
              count_refused++;
              refused_total++;
              if (!any_extent && find_value(possible, extent) < 0) begin
                fail($sformatf("%s: unconfirmed read of extent %08h, which no key sharing its b0 and fingerprint holds",
                               name, extent));
              end
              if (find_alternative(id, 1'b0, '0, '0) < 0) begin
                fail($sformatf("%s: the record of extent %08h names another key, so the network side reports not found, expected %s",
                               name, extent, current.describe()));
              end else begin
                resolve(id, 1'b0, '0, '0);
              end
            end else begin
              check_found(command, extent, length);
            end
          end else if (status == STATUS_OK) begin
            count_hits++;
            if (group_certain && line_known) begin
              if (left.size() < 2) begin
                fail($sformatf("%s: confirmed uncached response with %0d matches left, expected an unconfirmed read", name,
                               left.size()));
              end
              check_record_reads(command, record_reads, left, 1'b1, possible, any_extent);
            end else begin
              check_record_reads(command, record_reads, left, 1'b0, possible, any_extent);
              if (record_reads.size() < 2) begin
                fail($sformatf("%s: confirmed uncached response after %0d record reads", name, record_reads.size()));
              end
            end
            check_value_read(command, messages, extent, length, value_reads);
            check_found(command, extent, length);
          end else if (status == STATUS_NOT_FOUND) begin
            if (find_alternative(id, 1'b0, '0, '0) < 0) begin
              fail($sformatf("%s: NOT_FOUND, expected %s", name, current.describe()));
            end else begin
              resolve(id, 1'b0, '0, '0);
            end
            if (value_reads != 0) begin
              fail($sformatf("%s: VALUE_READ for NOT_FOUND", name));
            end
            if (group_certain && line_known) begin
              if (left.size() == 1) begin
                fail($sformatf("%s: NOT_FOUND with one match left, expected an unconfirmed read", name));
              end
              check_record_reads(command, record_reads, left, 1'b1, possible, any_extent);
              if (left.size() < 2 && record_reads.size() != 0) begin
                fail($sformatf("%s: NOT_FOUND after record reads with %0d matches left", name, left.size()));
              end
            end else begin
              check_record_reads(command, record_reads, left, 1'b0, possible, any_extent);
            end
          end else begin
            fail($sformatf("%s: status %s", name, status_name(status)));
          end
        end

        // ====================================================================
        OP_DELETE: begin
          if (value_writes != 0 || value_reads != 0 || record_writes.size() != 0) begin
            fail($sformatf("%s: value or record writes for a delete", name));
          end
          check_record_reads(command, record_reads, definite, group_certain, possible, any_extent);
          if (status == STATUS_NOT_FOUND) begin
            if (find_alternative(id, 1'b0, '0, '0) < 0) begin
              fail($sformatf("%s: NOT_FOUND, expected %s", name, current.describe()));
            end
            if (changed != 0) begin
              fail($sformatf("%s: NOT_FOUND changed %0d rows", name, changed));
            end
          end else if (status == STATUS_OK) begin
            command.extent = extent;
            command.length = length;
            index = find_alternative(id, 1'b1, extent, length);
            if (index < 0) begin
              fail($sformatf("%s: OK with extent %08h length %0d, expected %s%s", name, extent, length,
                             current.describe(), record[id].key.shares_pair ? ", another key shares its b0 and fingerprint" : ""));
            end else begin
              if (!record[id].alternative[index].extent_known) begin
                check_reset_extent(command, extent, length);
                count_exact = 1'b0;
              end
              free_extent(extent, length);
            end
            if (changed == 0) begin
              fail($sformatf("%s: OK without a changed bucket row on the drive", name));
            end
          end else begin
            fail($sformatf("%s: status %s", name, status_name(status)));
          end
          if (status == STATUS_OK || status == STATUS_NOT_FOUND) begin
            state              = new();
            state.present      = 1'b0;
            state.extent_known = 1'b1;
            record[id].alternative.delete();
            record[id].alternative.push_back(state);
            record[id].duplicates_allowed = 1'b0;
          end
          line_after(command, STATUS_OK);
        end

        default: begin
        end
      endcase
    endfunction

    function int find_value(extent_t values[$], extent_t value);
      foreach (values[i]) begin
        if (values[i] == value) begin
          return i;
        end
      end
      return -1;
    endfunction

    // An OK retrieve with the extent and length of the key's entry
    function void check_found(kvt_command command, extent_t extent, logic [12:0] length);
      int       id;
      int       index;
      kvt_state state;
      string    name;
      barrier();
      id   = command.key_id;
      name = command.describe();
      command.extent = extent;
      command.length = length;
      index = find_alternative(id, 1'b1, extent, length);
      if (index < 0) begin
        fail($sformatf("%s: OK with extent %08h length %0d, expected %s%s", name, extent, length,
                       record[id].alternative[0].describe(),
                       record[id].key.shares_pair ? ", another key shares its b0 and fingerprint" : ""));
        return;
      end
      state = record[id].alternative[index];
      if (!state.extent_known) begin
        check_reset_extent(command, extent, length);
      end
      if (state.length <= 64 && command.line_quiet && line_epoch[command.key.line] == command.line_epoch &&
          line_state[command.key.line] == LINE_HOLDS && line_extent[command.key.line] == extent &&
          line_key[command.key.line] == id) begin
        fail($sformatf("%s: value-cache line %02h holds the key and extent %08h, but no value was returned", name,
                       command.key.line, extent));
      end
      resolve(id, 1'b1, extent, length);
    endfunction

    // Record reads: one per distinct match, each extent at most once
    function void check_record_reads(kvt_command command, kvt_message reads[$], extent_t expected[$], bit exact,
                                     extent_t possible[$], bit any_extent);
      bit    seen[extent_t];
      string name;
      barrier();
      name = command.describe();
      foreach (reads[i]) begin
        if (seen.exists(reads[i].extent)) begin
          fail($sformatf("%s: record of extent %08h read twice", name, reads[i].extent));
        end
        seen[reads[i].extent] = 1'b1;
        if (!any_extent && find_value(possible, reads[i].extent) < 0) begin
          fail($sformatf("%s: %s, an extent that no key sharing its b0 and fingerprint holds", name, reads[i].describe()));
        end
      end
      if (!exact) begin
        return;
      end
      foreach (expected[i]) begin
        if (!seen.exists(expected[i])) begin
          fail($sformatf("%s: no RECORD_READ of matching extent %08h (%0d reads, %0d matches)", name, expected[i],
                         reads.size(), expected.size()));
        end
      end
      if (reads.size() != expected.size()) begin
        fail($sformatf("%s: %0d RECORD_READs for %0d matches", name, reads.size(), expected.size()));
      end
    endfunction

    function void check_record_write(kvt_command command, kvt_message writes[$], extent_t extent, bit required,
                                     bit any_extent);
      string   name;
      record_t expected;
      barrier();
      name     = command.describe();
      expected = command.key.record();
      if (writes.size() > 1) begin
        fail($sformatf("%s: %0d RECORD_WRITEs", name, writes.size()));
      end
      if (required && writes.size() == 0) begin
        fail($sformatf("%s: no RECORD_WRITE", name));
      end
      foreach (writes[i]) begin
        if (!any_extent && writes[i].extent != extent) begin
          fail($sformatf("%s: %s, expected extent %08h", name, writes[i].describe(), extent));
        end
        if (writes[i].length != 13'(command.value_len)) begin
          fail($sformatf("%s: %s, expected length %0d", name, writes[i].describe(), command.value_len));
        end
        if (writes[i].data.size() == RECORD_BEATS) begin
          for (int k = 0; k < RECORD_BEATS; k++) begin
            if (writes[i].data[k] != expected[128*k +: 128]) begin
              fail($sformatf("%s: %s beat %0d is %h, expected %h", name, writes[i].describe(), k, writes[i].data[k],
                             expected[128*k +: 128]));
            end
          end
        end
      end
    endfunction

    // A store's RECORD_WRITE and VALUE_WRITE go ahead of its first
    // BUCKET_WRITE, so a core reset between them leaves no entry whose record
    // names another key
    function void check_record_first(kvt_command command, kvt_message messages[$]);
      longint written_cycle;
      string  written;
      barrier();
      written_cycle = 0;
      foreach (messages[i]) begin
        if ((messages[i].kind == KIND_RECORD_WRITE || messages[i].kind == KIND_VALUE_WRITE) &&
            messages[i].last_cycle > written_cycle) begin
          written_cycle = messages[i].last_cycle;
          written       = messages[i].describe();
        end
      end
      if (written_cycle == 0) begin
        return;
      end
      foreach (messages[i]) begin
        if (messages[i].kind == KIND_BUCKET_WRITE && messages[i].accept_cycle <= written_cycle) begin
          fail($sformatf("%s: %s accepted before the %s", command.describe(), messages[i].describe(), written));
          break;
        end
      end
    endfunction

    // A command acts only after its record replies are in
    function void check_replies_first(kvt_command command, kvt_message reads[$], kvt_message messages[$]);
      longint last_reply;
      barrier();
      last_reply = 0;
      foreach (reads[i]) begin
        if (reads[i].replied && reads[i].reply_cycle > last_reply) begin
          last_reply = reads[i].reply_cycle;
        end
      end
      check_record_first(command, messages);
      if (last_reply == 0) begin
        return;
      end
      foreach (messages[i]) begin
        if ((messages[i].kind == KIND_BUCKET_WRITE || messages[i].kind == KIND_RECORD_WRITE ||
             messages[i].kind == KIND_VALUE_WRITE || messages[i].kind == KIND_VALUE_READ) &&
            messages[i].accept_cycle <= last_reply) begin
          fail($sformatf("%s: %s accepted before the last record reply (cycle %0d)", command.describe(),
                         messages[i].describe(), last_reply));
        end
      end
    endfunction

    function int find_alternative_value(int id);
      barrier();
      foreach (record[id].alternative[i]) begin
        if (record[id].alternative[i].present && record[id].alternative[i].extent_known &&
            record[id].alternative[i].value_beats > 0) begin
          return i;
        end
      end
      return -1;
    endfunction

    function void resolve(int id, bit present, extent_t extent, logic [12:0] length);
      int       index;
      kvt_state state;
      barrier();
      index = find_alternative(id, present, extent, length);
      state = record[id].alternative[index].copy();
      if (present && !state.extent_known) begin
        state.extent_known = 1'b1;
        state.extent       = extent;
        owner[extent]      = id;
      end
      record[id].alternative.delete();
      record[id].alternative.push_back(state);
    endfunction

    // A store cut by a core reset left an extent that the model never saw
    function void check_reset_extent(kvt_command command, extent_t extent, logic [12:0] length);
      barrier();
      if (owner.exists(extent) && owner[extent] != command.key_id) begin
        fail($sformatf("%s: extent %08h left by a cut store is held by %s", command.describe(), extent,
                       record[owner[extent]].key.name()));
      end
      if (!reset_candidate.exists(extent)) begin
        fail($sformatf("%s: extent %08h left by a cut store was not free at the reset", command.describe(), extent));
      end else begin
        reset_candidate.delete(extent);
      end
    endfunction

    function void check_cached_value(kvt_command command, kvt_state state, wide_t data0, wide_t data1,
                                     int value_reads);
      string name;
      barrier();
      name = command.describe();
      if (state.length > 64) begin
        fail($sformatf("%s: value of %0d bytes returned from the value cache", name, state.length));
      end
      if (data0 != state.value[255:0]) begin
        fail($sformatf("%s: cached value beat 0 is %h, expected %h", name, data0, state.value[255:0]));
      end
      if (data1 != state.value[511:256]) begin
        fail($sformatf("%s: cached value beat 1 is %h, expected %h%s", name, data1, state.value[511:256],
                       (state.length <= 32) ? " (0 for a value of 32 bytes or less)" : ""));
      end
      if (value_reads != 0) begin
        fail($sformatf("%s: VALUE_READ sent as well as the cached value", name));
      end
      if (command.line_quiet && line_epoch[command.key.line] == command.line_epoch &&
          line_state[command.key.line] == LINE_INVALID) begin
        fail($sformatf("%s: value returned from line %02h, which cannot hold extent %08h", name, command.key.line,
                       state.extent));
      end
      if (command.line_quiet && line_epoch[command.key.line] == command.line_epoch &&
          line_state[command.key.line] == LINE_HOLDS && line_extent[command.key.line] != state.extent) begin
        fail($sformatf("%s: value returned from line %02h, which holds extent %08h", name, command.key.line,
                       line_extent[command.key.line]));
      end
      if (command.line_quiet && line_epoch[command.key.line] == command.line_epoch &&
          line_state[command.key.line] == LINE_HOLDS && line_key[command.key.line] != command.key_id) begin
        fail($sformatf("%s: value returned from line %02h, which holds the value of another key", name,
                       command.key.line));
      end
    endfunction

    function void check_value_read(kvt_command command, kvt_message messages[$], extent_t extent,
                                   logic [12:0] length, int value_reads);
      barrier();
      if (value_reads != 1) begin
        fail($sformatf("%s: %0d VALUE_READs, expected 1", command.describe(), value_reads));
        return;
      end
      foreach (messages[i]) begin
        if (messages[i].kind == KIND_VALUE_READ) begin
          if (messages[i].extent != extent || messages[i].length != length) begin
            fail($sformatf("%s: %s, expected extent %08h length %0d", command.describe(), messages[i].describe(),
                           extent, length));
          end
          if (messages[i].accept_cycle > command.response_cycle) begin
            fail($sformatf("%s: VALUE_READ after the response", command.describe()));
          end
        end
      end
    endfunction

    function void check_value_writes(kvt_command command, kvt_message messages[$], bit any_extent, extent_t extent);
      int count;
      barrier();
      count = 0;
      foreach (messages[i]) begin
        if (messages[i].kind != KIND_VALUE_WRITE) begin
          continue;
        end
        count++;
        if (messages[i].length != 13'(command.value_len)) begin
          fail($sformatf("%s: %s has the wrong length", command.describe(), messages[i].describe()));
        end
        if (!any_extent && messages[i].extent != extent) begin
          fail($sformatf("%s: %s, expected extent %08h", command.describe(), messages[i].describe(), extent));
        end
        if (command.value_len <= 64 && !value_beat_matches(messages[i], command.value)) begin
          fail($sformatf("%s: %s data differs from the stored value", command.describe(), messages[i].describe()));
        end
      end
      if (count > 1) begin
        fail($sformatf("%s: %0d VALUE_WRITEs", command.describe(), count));
      end
      if (count == 0 && command.value_len <= 64 && !any_extent) begin
        fail($sformatf("%s: no VALUE_WRITE for a value of %0d bytes", command.describe(), command.value_len));
      end
      if (count > 0 && command.value_len > 64) begin
        fail($sformatf("%s: VALUE_WRITE for a value of %0d bytes, which bypasses the block", command.describe(),
                       command.value_len));
      end
    endfunction

    function void count_commands_list(kvt_command command, int status, wide_t data0, int changed,
                                      int value_reads, int value_writes);
      row_t        expected;
      row_t        seen;
      logic [16:0] b0;
      string       name;
      barrier();
      name = command.describe();
      if (status != STATUS_OK) begin
        fail($sformatf("%s: status %s", name, status_name(status)));
      end
      if (changed != 0 || value_reads != 0 || value_writes != 0) begin
        fail($sformatf("%s: a list changed the drive or sent value messages", name));
      end
      for (int t = 0; t < 2; t++) begin
        seen     = data0[128*t +: 128];
        expected = read_page(t, command.list_bucket);
        if (seen[127:120] != 8'h0) begin
          fail($sformatf("%s: table %0d row valid and tag bits %02h", name, t, seen[127:120]));
        end
        if (command.mutation_quiet && mutation_epoch == command.mutation_epoch) begin
          if (seen[119:0] != expected[119:0]) begin
            fail($sformatf("%s: table %0d row %h, expected %h", name, t, seen[119:0], expected[119:0]));
          end
        end else begin
          for (int s = 0; s < 2; s++) begin
            if (seen[60*s + 44 +: 16] != 16'h0 && slot_owner(t, command.list_bucket, seen[60*s +: 60], b0) < 0) begin
              fail($sformatf("%s: table %0d slot %0d belongs to no key", name, t, s));
            end
          end
        end
      end
    endfunction

    // ========================================================================
    // Bucket cache after a core reset
    // ========================================================================

    function void note_refill(int address);
      refilled[address] = 1'b1;
    endfunction

    function bit was_refilled(int space, logic [16:0] bucket);
      return refilled.exists((space << 17) | int'(bucket));
    endfunction

    // The sweep leaves every row invalid, so an answer that needs a bucket
    // must follow a refill of it accepted since the reset
    function void check_cache_source(kvt_command command, int status);
      bit    first;
      bit    second;
      string name;
      barrier();
      name = command.describe();
      if (command.op == OP_LIST) begin
        if (!was_refilled(SPACE_TABLE0, command.list_bucket) || !was_refilled(SPACE_TABLE1, command.list_bucket)) begin
          fail($sformatf("%s: answered without a refill of both rows since the core reset", name));
        end
        return;
      end
      first  = was_refilled(SPACE_TABLE0, command.key.b0);
      second = was_refilled(SPACE_TABLE1, command.key.b1);
      if (status == STATUS_NOT_FOUND || status == STATUS_INDEX_FULL) begin
        if (!first || !second) begin
          fail($sformatf("%s: %s without a refill of %s since the core reset", name, status_name(status),
                         first ? "b1" : "b0"));
        end
      end else if (status == STATUS_OK && !first && !second && !stash_at_reset.exists(command.key.pair())) begin
        fail($sformatf("%s: found with neither bucket refilled since the core reset", name));
      end
    endfunction

    // Swaps the two slots of a bucket page while the core is in reset, which
    // keeps every entry in its bucket
    function bit swap_slots(int space, logic [16:0] bucket);
      int   address;
      row_t row;
      barrier();
      address = (space << 17) | int'(bucket);
      if (!page.exists(address)) begin
        return 1'b0;
      end
      row           = page[address];
      page[address] = {row[127:120], row[59:0], row[119:60]};
      return 1'b1;
    endfunction

    // Changes a key's entry on the drive while the core is in reset
    function bit edit_entry(int id, bit remove, extent_t extent, int length);
      kvt_key      key;
      kvt_state    state;
      int          address;
      int          copies;
      row_t        row;
      logic [16:0] bucket;
      barrier();
      key = record[id].key;
      if (!is_present(id) || !is_certain(id) || record[id].group.pending.size() != 0 ||
          stash_at_reset.exists(key.pair())) begin
        return 1'b0;
      end
      copies = 0;
      for (int t = 0; t < 2; t++) begin
        bucket  = (t == SPACE_TABLE0) ? key.b0 : key.b1;
        address = (t << 17) | int'(bucket);
        if (!page.exists(address)) begin
          continue;
        end
        row = page[address];
        for (int s = 0; s < 2; s++) begin
          if (row[60*s + 44 +: 16] == key.fp && row[60*s + 13 +: 31] == record[id].alternative[0].extent) begin
            row[60*s +: 60] = remove ? 60'h0 : make_slot(key.fp, extent, 13'(length));
            copies++;
          end
        end
        page[address] = row;
      end
      if (copies == 0) begin
        return 1'b0;
      end
      owner.delete(record[id].alternative[0].extent);
      state              = new();
      state.present      = !remove;
      state.extent_known = 1'b1;
      state.extent       = remove ? extent_t'(0) : extent;
      state.length       = remove ? 13'h0 : 13'(length);
      state.value        = '0;
      state.value_beats  = 0;
      record[id].alternative.delete();
      record[id].alternative.push_back(state);
      if (!remove) begin
        owner[extent]        = id;
        record_image[extent] = key.record();
        extent_class[extent] = size_class(length);
      end
      return 1'b1;
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    function void core_reset();
      kvt_state state;
      kvt_command command;
      int       id;
      barrier();
      refilled.delete();
      stash_at_reset.delete();
      foreach (page[address]) begin
        if ((address >> 17) == SPACE_STASH && page[address][127]) begin
          stash_at_reset[{page[address][76:60], page[address][59:44]}] = 1'b1;
        end
      end
      foreach (pool[c]) begin
        foreach (pool[c].since[extent]) begin
          reset_candidate[extent] = 1'b1;
        end
        pool[c].clear();
        stores_pending[c] = 0;
      end
      foreach (record[id]) begin
        if (record[id].alternative.size() == 1 && record[id].alternative[0].present) begin
          record[id].duplicates_allowed = 1'b1;
        end
      end
      foreach (groups[g]) begin
        foreach (groups[g].pending[i]) begin
          command = groups[g].pending[i];
          id      = command.key_id;
          command.cut = 1'b1;
          if (command.op == OP_STORE && command.value_len != 0) begin
            state              = new();
            state.present      = 1'b1;
            state.extent_known = 1'b0;
            state.extent       = '0;
            state.length       = 13'(command.value_len);
            state.value        = command.value;
            state.value_beats  = 0;
            record[id].alternative.push_back(state);
            record[id].duplicates_allowed = 1'b1;
          end
          if (command.op == OP_DELETE) begin
            state              = new();
            state.present      = 1'b0;
            state.extent_known = 1'b1;
            record[id].alternative.push_back(state);
          end
        end
        groups[g].pending.delete();
      end
      foreach (in_flight[host]) begin
        in_flight[host].cut = 1'b1;
      end
      in_flight.delete();
      for (int i = 0; i < LINES; i++) begin
        line_state[i]    = LINE_INVALID;
        line_touches[i]  = 0;
        line_poisoned[i] = 1'b0;
        line_epoch[i]++;
      end
      mutating = 0;
      mutation_epoch++;
      count_exact = 1'b1;
      clear_counters();
    endfunction

    function int uncertain_keys();
      int count;
      barrier();
      count = 0;
      foreach (record[id]) begin
        if (!is_certain(id) && !(record[id].alternative.size() == 1 && !record[id].alternative[0].present)) begin
          count++;
        end
      end
      return count;
    endfunction

    // ========================================================================
    // Firmware
    // ========================================================================

    // A push can land in the core before its AHB transfer completes
    function void firmware_push(int c, extent_t extent, longint started);
      barrier();
      pool[c].add(extent, 1'b1, now);
      pool[c].since[extent] = started;
      extent_class[extent]  = c;
    endfunction

    // Each list is first in, first out. A take that overtakes an extent
    // appended before it, and already in the list when it was taken, fails.
    function void check_fifo(int c, extent_t extent, longint take_low, longint take_high, string what);
      kvt_take  take;
      kvt_take  other;
      barrier();
      if (!pool[c].since.exists(extent)) begin
        return;
      end
      take             = new();
      take.extent      = extent;
      take.append_low  = pool[c].since[extent];
      take.append_high = pool[c].appended_by[extent];
      take.take_low    = take_low;
      take.take_high   = take_high;
      take.what        = what;
      foreach (pool[c].taken[i]) begin
        other = pool[c].taken[i];
        if (overtakes(take, other)) begin
          report_overtake(c, take, other);
          break;
        end
        if (overtakes(other, take)) begin
          report_overtake(c, other, take);
          break;
        end
      end
      pool[c].taken.push_back(take);
      if (pool[c].taken.size() > 256) begin
        void'(pool[c].taken.pop_front());
      end
    endfunction

    function void report_overtake(int c, kvt_take late, kvt_take early);
      fail($sformatf("list %0d is not first in, first out: %s took extent %08h (appended in cycles %0d to %0d) in cycles %0d to %0d, ahead of extent %08h (appended in cycles %0d to %0d), which %s took in cycles %0d to %0d",
                     c, late.what, late.extent, late.append_low, late.append_high, late.take_low, late.take_high,
                     early.extent, early.append_low, early.append_high, early.what, early.take_low, early.take_high));
    endfunction

    // True when late was appended after early, was taken before it, and early
    // was in the list by then
    function bit overtakes(kvt_take late, kvt_take early);
      return early.append_high < late.append_low && late.take_high < early.take_low &&
             early.append_high < late.take_low;
    endfunction

    function void firmware_pop(int c, logic [31:0] data, longint started);
      extent_t extent;
      barrier();
      pool[c].pop_activity = now;
      if (!data[31]) begin
        if (pool[c].definite_count - stores_pending[c] > 0 && pool[c].definite_since < started - INGRESS_SLACK) begin
          fail($sformatf("FREE_POP%0d found the list empty with %0d extents pushed", c,
                         pool[c].definite_count - stores_pending[c]));
        end
        return;
      end
      extent = data[30:0];
      if (owner.exists(extent)) begin
        fail($sformatf("FREE_POP%0d returned extent %08h, which is live", c, extent));
        return;
      end
      if (!pool[c].since.exists(extent) && pool[c].maybe.exists(extent)) begin
        pool[c].maybe.delete(extent);
        return;
      end
      if (!pool[c].since.exists(extent)) begin
        fail($sformatf("FREE_POP%0d returned extent %08h, which is not in the list", c, extent));
        return;
      end
      check_fifo(c, extent, started, now, $sformatf("FREE_POP%0d", c));
      pool[c].remove(extent);
    endfunction

    function int pool_size(int c);
      return pool[c].since.size();
    endfunction

    // ========================================================================
    // Drive image at a quiescent point
    // ========================================================================

    function int stash_pages_in_use();
      int count;
      barrier();
      count = 0;
      foreach (page[address]) begin
        if ((address >> 17) == SPACE_STASH && page[address][127]) begin
          count++;
        end
      end
      return count;
    endfunction

    function void check_image(string label);
      int          copies[int];
      logic [59:0] first_copy[int];
      int          space;
      logic [16:0] bucket;
      logic [16:0] b0;
      logic [59:0] slot;
      int          id;
      int          count;
      string       where;
      barrier();
      foreach (page[address]) begin
        space  = address >> 17;
        bucket = 17'(address);
        for (int s = 0; s < 2; s++) begin
          if (space == SPACE_STASH) begin
            if (s == 1 || !page[address][127]) begin
              continue;
            end
            slot = page[address][59:0];
            where = $sformatf("%s: stash page %0d", label, bucket);
            id = slot_owner(SPACE_TABLE0, page[address][76:60], slot, b0);
          end else begin
            slot = page[address][60*s +: 60];
            if (slot[59:44] == 16'h0) begin
              continue;
            end
            where = $sformatf("%s: table %0d bucket %05h slot %0d", label, space, bucket, s);
            id = slot_owner(space, bucket, slot, b0);
          end
          if (id < 0) begin
            fail($sformatf("%s holds %h, which belongs to no key", where, slot));
            continue;
          end
          if (find_alternative(id, 1'b1, slot[43:13], slot[12:0]) < 0) begin
            fail($sformatf("%s holds extent %08h length %0d of %s, expected %s", where, slot[43:13], slot[12:0],
                           record[id].key.name(), record[id].alternative[0].describe()));
            continue;
          end
          if (read_record(slot[43:13]) != record[id].key.record()) begin
            fail($sformatf("%s holds extent %08h of %s, whose key record names another key", where, slot[43:13],
                           record[id].key.name()));
          end
          if (copies.exists(id)) begin
            copies[id]++;
            if (!record[id].duplicates_allowed || first_copy[id] != slot) begin
              fail($sformatf("%s holds a second copy of %s", where, record[id].key.name()));
            end
          end else begin
            copies[id]     = 1;
            first_copy[id] = slot;
          end
        end
      end
      foreach (record[id]) begin
        count = 0;
        if (copies.exists(id)) begin
          count = copies[id];
        end
        if (count == 0 && find_alternative(id, 1'b0, '0, '0) < 0) begin
          fail($sformatf("%s: %s is missing from the drive, expected %s", label, record[id].key.name(),
                         record[id].alternative[0].describe()));
        end
      end
    endfunction

  endclass

endpackage
