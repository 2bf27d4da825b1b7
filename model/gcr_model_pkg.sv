// =============================================================================
// gcr_model_pkg.sv: reference model of the relocation packer
// =============================================================================

package gcr_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int unsigned PageBytes      = 16384;
  localparam int unsigned HeaderBytes    = 16;
  localparam int unsigned PayloadBytes   = 16368;
  localparam int unsigned BeatBytes      = 64;
  localparam int unsigned PageBeats      = 256;
  localparam int unsigned SegmentSlots   = 4096;
  localparam int unsigned WindowSlots    = 8;
  localparam int unsigned SegmentWindows = 512;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
  } beat_t;

  // ---------------------------------------------------------------------------
  // CRC-32, Ethernet frame check sequence
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc32_step(logic [31:0] state, logic [7:0] value);
    state = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    return state;
  endfunction

  class crc32_engine;
    logic [31:0] table_entry[256];

    function new();
      for (int i = 0; i < 256; i++)
        table_entry[i] = crc32_step(32'd0, 8'(i)) ;
    endfunction

    // FCS of the first count bytes
    function logic [31:0] fcs(const ref logic [7:0] bytes[], input int unsigned count);
      logic [31:0] state = 32'hFFFF_FFFF;
      for (int unsigned i = 0; i < count; i++)
        state = (state >> 8) ^ table_entry[state[7:0] ^ bytes[i]];
      return ~state;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Stimulus records
  // ---------------------------------------------------------------------------

  class gcr_unit;
    int unsigned slot;
    int unsigned length;
    beat_t       beats[$];
  endclass

  class gcr_segment;
    bit          large_units;
    logic [19:0] page_base;
    logic [31:0] segment_id;
    logic [15:0] lengths[SegmentSlots];
    gcr_unit     units[SegmentSlots];
    int unsigned flushes[SegmentWindows + 1];

    function int unsigned unit_size();
      return large_units ? 16384 : 4096;
    endfunction

    function int unsigned live_units();
      int unsigned count = 0;
      foreach (lengths[i])
        if (lengths[i] != 0)
          count++;
      return count;
    endfunction

    // One window as a load transfer
    function logic [127:0] window(int unsigned w);
      logic [127:0] value;
      for (int k = 0; k < WindowSlots; k++)
        value[16*k +: 16] = lengths[WindowSlots*w + k];
      return value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected page
  // ---------------------------------------------------------------------------

  class gcr_page;
    logic [511:0] beats[PageBeats];
    logic [19:0]  number;
    bit           flushed;
    int unsigned  payload;

    function logic [7:0] byte_at(int unsigned index);
      return beats[index / BeatBytes][8*(index % BeatBytes) +: 8];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Mapping update
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] map_record(logic [11:0] slot, logic [13:0] offset,
                                             logic [19:0] page, logic [14:0] length,
                                             bit parity, bit crc_error, bit length_error);
    return {length_error, crc_error, parity, length, page, offset, slot};
  endfunction

  // ---------------------------------------------------------------------------
  // Packer model
  // ---------------------------------------------------------------------------

  class gcr_model;
    gcr_page      pages[$];
    logic [63:0]  updates[$];

    // counters since the core reset
    int unsigned  segments_done;
    int unsigned  pages_closed;
    int unsigned  units_moved;
    int unsigned  crc_errors;
    int unsigned  length_errors;

    crc32_engine  crc;
    int unsigned  space;
    logic [19:0]  page;
    int unsigned  live_segments;
    bit           parity;
    bit           segment_has_live;

    // open page
    logic [7:0]   fill[PageBytes];
    bit           any_crc_error;
    bit           any_length_error;
    bit           continued;
    int unsigned  unit_count;
    int unsigned  first_offset;
    logic [31:0]  page_segment_id;

    function new();
      crc = new();
      reset();
    endfunction

    // Core reset
    function void reset();
      pages.delete();
      updates.delete();
      segments_done = 0;
      pages_closed = 0;
      units_moved = 0;
      crc_errors = 0;
      length_errors = 0;
      space = PayloadBytes;
      page = '0;
      live_segments = 0;
      parity = 0;
      segment_has_live = 0;
      open_page();
    endfunction

    function void open_page();
      foreach (fill[i])
        fill[i] = 8'h00;
      any_crc_error = 0;
      any_length_error = 0;
      continued = 0;
      unit_count = 0;
      first_offset = 32'hFFFF;
      page_segment_id = '0;
    endfunction

    function void close_page(bit flushed);
      gcr_page closed = new();
      int unsigned payload = PayloadBytes - space;
      logic [7:0] status;

      status = {3'd0, flushed, continued, any_length_error, any_crc_error,
                !(any_crc_error || any_length_error)};
      fill[0] = status;
      fill[1] = 8'h00;
      {fill[3], fill[2]} = 16'(unit_count);
      {fill[5], fill[4]} = 16'(first_offset);
      {fill[7], fill[6]} = 16'(payload);
      {fill[11], fill[10], fill[9], fill[8]} = {12'd0, page};
      {fill[15], fill[14], fill[13], fill[12]} = page_segment_id;

      for (int unsigned b = 0; b < PageBeats; b++)
        for (int unsigned k = 0; k < BeatBytes; k++)
          closed.beats[b][8*k +: 8] = fill[BeatBytes*b + k];
      closed.number = page;
      closed.flushed = flushed;
      closed.payload = payload;
      pages.push_back(closed);
      pages_closed++;

      page = page + 20'd1;
      space = PayloadBytes;
      open_page();
    endfunction

    // FLUSH between windows
    function void flush();
      if (space < PayloadBytes)
        close_page(1);
    endfunction

    // PAGE_BASE is taken only onto an empty page.
    function void begin_segment(gcr_segment segment);
      if (space == PayloadBytes)
        page = segment.page_base;
      segment_has_live = 0;
    endfunction

    // Bytes placed from the beats as sent, and whether they mismatch
    function bit accept_beats(gcr_unit unit, int unsigned planned, ref logic [7:0] placed[]);
      int unsigned planned_beats = (planned + BeatBytes - 1) / BeatBytes;
      int unsigned tail = planned % BeatBytes;
      logic [63:0] last_keep = (tail == 0) ? '1 : ((64'd1 << tail) - 64'd1);
      bit mismatch = 0;

      placed = new[planned];
      foreach (placed[i])
        placed[i] = 8'h00;

      foreach (unit.beats[j]) begin
        if (j < planned_beats) begin
          for (int unsigned k = 0; k < BeatBytes; k++)
            if (BeatBytes*j + k < planned)
              placed[BeatBytes*j + k] = unit.beats[j].data[8*k +: 8];
          if (unit.beats[j].last) begin
            if (j < planned_beats - 1)
              mismatch = 1;
            else if (unit.beats[j].keep != last_keep)
              mismatch = 1;
            break;
          end
          if (j == planned_beats - 1)
            mismatch = 1;
        end else if (unit.beats[j].last) begin
          break;
        end
      end
      return mismatch;
    endfunction

    function void place_unit(gcr_segment segment, gcr_unit unit);
      int unsigned size = segment.unit_size();
      int unsigned planned = (unit.length > size) ? size : unit.length;
      bit length_error = (unit.length < 4) || (unit.length > size);
      bit crc_error = 0;
      logic [7:0] placed[];
      int unsigned offset;
      logic [31:0] expected_fcs;

      if (!segment_has_live) begin
        parity = live_segments[0];
        live_segments++;
        segment_has_live = 1;
      end

      if (accept_beats(unit, planned, placed))
        length_error = 1;
      if (planned >= 4) begin
        expected_fcs = crc.fcs(placed, planned - 4);
        crc_error = expected_fcs != {placed[planned-1], placed[planned-2],
                                     placed[planned-3], placed[planned-4]};
      end

      offset = HeaderBytes + PayloadBytes - space;
      updates.push_back(map_record(12'(unit.slot), 14'(offset), page, 15'(planned),
                                   parity, crc_error, length_error));
      units_moved++;
      crc_errors += crc_error;
      length_errors += length_error;
      unit_count++;
      if (first_offset == 32'hFFFF)
        first_offset = offset;

      for (int unsigned i = 0; i < planned; i++) begin
        if (space == PayloadBytes)
          page_segment_id = segment.segment_id;
        fill[HeaderBytes + PayloadBytes - space] = placed[i];
        space--;
        if (i == planned - 1) begin
          any_crc_error |= crc_error;
          any_length_error |= length_error;
        end
        if (space == 0) begin
          close_page(0);
          if (i != planned - 1)
            continued = 1;
        end
      end
    endfunction

    // Whole segment, FLUSH commands before each window
    function void run_segment(gcr_segment segment);
      for (int unsigned w = 0; w <= SegmentWindows; w++) begin
        for (int unsigned n = 0; n < segment.flushes[w]; n++)
          flush();
        if (w == SegmentWindows) begin
          segments_done++;
          break;
        end
        if (w == 0)
          begin_segment(segment);
        for (int unsigned k = 0; k < WindowSlots; k++) begin
          int unsigned slot = WindowSlots*w + k;
          if (segment.lengths[slot] != 0)
            place_unit(segment, segment.units[slot]);
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Unit builders
  // ---------------------------------------------------------------------------

  // Good unit with its FCS in the last 4 bytes
  function automatic void build_bytes(crc32_engine crc, int unsigned length,
                                      ref logic [7:0] bytes[]);
    logic [31:0] value;
    bytes = new[length];
    foreach (bytes[i])
      bytes[i] = 8'($urandom);
    if (length >= 4) begin
      value = crc.fcs(bytes, length - 4);
      for (int k = 0; k < 4; k++)
        bytes[length - 4 + k] = value[8*k +: 8];
    end
  endfunction

  // Beats of a unit, random data past its end
  function automatic void build_beats(const ref logic [7:0] bytes[], ref beat_t beats[$]);
    int unsigned length = bytes.size();
    int unsigned count = (length + BeatBytes - 1) / BeatBytes;
    beats.delete();
    for (int unsigned j = 0; j < count; j++) begin
      beat_t beat;
      for (int unsigned k = 0; k < BeatBytes; k++) begin
        int unsigned index = BeatBytes*j + k;
        beat.data[8*k +: 8] = (index < length) ? bytes[index] : 8'($urandom);
        beat.keep[k] = index < length;
      end
      beat.last = (j == count - 1);
      beats.push_back(beat);
    end
  endfunction

endpackage
