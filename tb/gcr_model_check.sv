// =============================================================================
// gcr_model_check.sv: hand cases for the reference model
// =============================================================================

module gcr_model_check;
  import gcr_model_pkg::*;

  int errors = 0;

  // ---------------------------------------------------------------------------
  // Case builder
  // ---------------------------------------------------------------------------

  crc32_engine crc = new();

  function automatic gcr_segment new_segment(bit large_units, logic [19:0] base, logic [31:0] id);
    gcr_segment segment = new();
    segment.large_units = large_units;
    segment.page_base = base;
    segment.segment_id = id;
    foreach (segment.lengths[i])
      segment.lengths[i] = '0;
    foreach (segment.flushes[w])
      segment.flushes[w] = 0;
    return segment;
  endfunction

  function automatic void add_unit(gcr_segment segment, int unsigned slot,
                                   int unsigned length, bit bad_fcs);
    gcr_unit unit = new();
    logic [7:0] bytes[];
    build_bytes(crc, length, bytes);
    if (bad_fcs)
      bytes[length - 1] ^= 8'h01;
    build_beats(bytes, unit.beats);
    unit.slot = slot;
    unit.length = length;
    segment.lengths[slot] = 16'(length);
    segment.units[slot] = unit;
  endfunction

  // Payload bytes of every page against the units in order
  function automatic void check_payload(string name, gcr_model model, gcr_segment segment);
    int unsigned page_index = 0;
    int unsigned position = HeaderBytes;
    foreach (segment.units[slot]) begin
      if (segment.lengths[slot] == 0)
        continue;
      foreach (segment.units[slot].beats[j])
        for (int unsigned k = 0; k < BeatBytes; k++) begin
          int unsigned index = BeatBytes*j + k;
          if (index >= segment.lengths[slot])
            break;
          if (model.pages[page_index].byte_at(position) !== segment.units[slot].beats[j].data[8*k +: 8]) begin
            $display("MODEL %s: slot %0d byte %0d differs in page %0d at %0d", name, slot, index,
                     page_index, position);
            errors++;
            return;
          end
          position++;
          if (position == PageBytes) begin
            position = HeaderBytes;
            page_index++;
          end
        end
    end
    if (page_index < model.pages.size())
      for (int unsigned p = position; p < PageBytes; p++)
        if (model.pages[page_index].byte_at(p) !== 8'h00) begin
          $display("MODEL %s: padding byte %0d of page %0d is not zero", name, p, page_index);
          errors++;
          return;
        end
  endfunction

  // ---------------------------------------------------------------------------
  // Hand cases
  // ---------------------------------------------------------------------------

  gcr_model models[string];

  initial begin
    gcr_segment segment;
    gcr_model model;
    int file;
    string kind, name;
    int checked = 0;

    segment = new_segment(0, 20'h00100, 32'h11223344);
    add_unit(segment, 0, 100, 0);
    add_unit(segment, 2, 64, 0);
    segment.flushes[1] = 1;
    model = new();
    model.run_segment(segment);
    check_payload("flush_small", model, segment);
    models["flush_small"] = model;

    segment = new_segment(0, 20'h00200, 32'd7);
    for (int slot = 0; slot < 4; slot++)
      add_unit(segment, slot, 4096, 0);
    add_unit(segment, 4, 64, 1);
    segment.flushes[1] = 1;
    model = new();
    model.run_segment(segment);
    check_payload("split_four", model, segment);
    models["split_four"] = model;

    segment = new_segment(0, 20'h00300, 32'd9);
    for (int slot = 0; slot < 3; slot++)
      add_unit(segment, slot, 4096, 0);
    add_unit(segment, 3, 4080, 0);
    add_unit(segment, 4, 64, 0);
    add_unit(segment, 5, 2, 0);
    segment.flushes[1] = 1;
    model = new();
    model.run_segment(segment);
    check_payload("exact_fit", model, segment);
    models["exact_fit"] = model;

    // Expectations
    file = $fopen("tests/cases/model_hand_cases.txt", "r");
    if (file == 0) begin
      $display("MODEL cannot open tests/cases/model_hand_cases.txt");
      $fatal(1);
    end
    while (!$feof(file)) begin
      string line;
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s %s", kind, name));

      if (kind == "crc") begin
        logic [7:0] digits[] = new[9];
        logic [31:0] expected;
        void'($sscanf(line, "%s %s %h", kind, name, expected));
        foreach (digits[i])
          digits[i] = 8'h31 + 8'(i);
        if (crc.fcs(digits, 9) !== expected) begin
          $display("MODEL crc: %h, expected %h", crc.fcs(digits, 9), expected);
          errors++;
        end
        checked++;

      end else if (kind == "header") begin
        int index;
        int b[16];
        void'($sscanf(line, "%s %s %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", kind, name,
                      index, b[0], b[1], b[2], b[3], b[4], b[5], b[6], b[7], b[8], b[9], b[10],
                      b[11], b[12], b[13], b[14], b[15]));
        model = models[name];
        if (index >= model.pages.size()) begin
          $display("MODEL %s: page %0d missing", name, index);
          errors++;
        end else
          for (int k = 0; k < 16; k++)
            if (model.pages[index].byte_at(k) !== 8'(b[k])) begin
              $display("MODEL %s: page %0d header byte %0d is %h, expected %h", name, index, k,
                       model.pages[index].byte_at(k), 8'(b[k]));
              errors++;
            end
        checked++;

      end else if (kind == "update") begin
        int index, slot, offset, length, parity, crc_error, length_error;
        logic [19:0] number;
        logic [63:0] expected;
        void'($sscanf(line, "%s %s %d %d %d %h %d %d %d %d", kind, name, index, slot, offset,
                      number, length, parity, crc_error, length_error));
        model = models[name];
        expected = map_record(12'(slot), 14'(offset), number, 15'(length), parity[0],
                              crc_error[0], length_error[0]);
        if (index >= model.updates.size() || model.updates[index] !== expected) begin
          $display("MODEL %s: update %0d is %h, expected %h", name, index,
                   (index < model.updates.size()) ? model.updates[index] : 64'hx, expected);
          errors++;
        end
        checked++;
      end
    end
    $fclose(file);

    if (models["flush_small"].pages.size() != 1 || models["split_four"].pages.size() != 2 ||
        models["exact_fit"].pages.size() != 2) begin
      $display("MODEL wrong page count");
      errors++;
    end

    $display("MODEL %0d expectations checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
