task automatic play_case(string path);
  int file;
  int origin;
  int at;
  int offset;
  int accept;
  int port;
  int known;
  int exact;
  int last;
  int empty;
  int half;
  int repeats;
  string line;
  string word;
  string operation;
  logic [31:0] number [12];
  logic [255:0] data;
  beat_t beat;
  read_t request;

  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  $display("playing %s", path);

  // times count edges from the last mark, fence or register access, so a block is scheduled as soon as it is read
  origin = edge_count + 4;

  while ($fgets(line, file) != 0) begin
    if (line.len() < 2 || line[0] == "#")
      continue;
    void'($sscanf(line, "%s", word));

    if (word == "at") begin
      void'($sscanf(line, "%s %d %s", word, offset, operation));
      at = origin + offset;
      if (at <= edge_count + 1)
        fail($sformatf("case line late: %s", line));
      case (operation)
        "alloc": begin
          void'($sscanf(line, "%s %d %s %h %h %d", word, offset, operation, number[0], number[1], accept));
          alloc_queue.push_back('{cps_m1: number[0][4:0], attrs_m1: number[1][4:0], start: at, accept: origin + accept, slot: -1, response: 0});
        end
        "expect_alloc": begin
          void'($sscanf(line, "%s %d %s %h", word, offset, operation, number[0]));
          alloc_expect[at] = int'(number[0]);
        end
        "launch": begin
          if ($sscanf(line, "%s %d %s %h %d %d %d", word, offset, operation, number[0], last, empty, repeats) < 7)
            repeats = 1;
          for (int index = 0; index < repeats; index++)
            launch_plan[at + index] = '{slot: number[0][6:0], last: last[0], empty: empty[0]};
        end
        "retire": begin
          if ($sscanf(line, "%s %d %s %h %d", word, offset, operation, number[0], repeats) < 5)
            repeats = 1;
          for (int index = 0; index < repeats; index++)
            retire_plan[at + index] = '{slot: number[0][6:0], last: 1'b0, empty: 1'b0};
        end
        "pcw": begin
          void'($sscanf(line, "%s %d %s %h %d %d %h", word, offset, operation, number[0], half, accept, data));
          write_queue.push_back('{slot: number[0][6:0], half: half[0], data: data, start: at, accept: origin + accept, check: 1'b0, known: 1'b0});
        end
        "pcr": begin
          void'($sscanf(line, "%s %d %s %h %d %d", word, offset, operation, number[0], half, accept));
          read_queue.push_back('{slot: number[0][6:0], half: half[0], data: '0, start: at, accept: origin + accept, check: 1'b0, known: 1'b0});
        end
        "expect_pc": begin
          void'($sscanf(line, "%s %d %s %d %h", word, offset, operation, known, data));
          pc_expect[at] = '{known: known[0], data: data};
        end
        "beat": begin
          void'($sscanf(line, "%s %d %s %h %h %h %h %h %h %h %h", word, offset, operation,
                        number[0], number[1], number[2], number[3], number[4], number[5], number[6], number[7]));
          beat.slot = number[0][6:0];
          beat.cp = number[1][4:0];
          beat.group = number[2][2:0];
          beat.mask = number[3][3:0];
          for (int lane = 0; lane < 4; lane++)
            beat.value[lane] = number[4 + lane];
          beat_plan[at].push_back(beat);
        end
        "read": begin
          void'($sscanf(line, "%s %d %s %d %h %h %h %h %h %h %h %h %h %h %h %d", word, offset, operation, port,
                        number[0], number[1], number[2], number[3], number[4], number[5], number[6],
                        number[7], number[8], number[9], number[10], exact));
          request.slot = number[0][6:0];
          request.tag = number[1][5:0];
          request.lanes = number[2][3:0];
          request.cps = number[3][19:0];
          request.attrs = number[4][19:0];
          for (int lane = 0; lane < 4; lane++) begin
            request.bank[lane] = {1'b0, number[5][2 * lane +: 2]};
            request.subbank[lane] = 3'd4;
            request.value[lane] = number[7 + lane];
          end
          request.known = number[6][3:0];
          request.exact = exact[0];
          request.first = 0;
          read_plan[at].push_back(request);
          read_plan_port[at].push_back(port);
        end
        "mark", "fence": begin
          wait (edge_count >= at);
          drain(operation == "mark", $sformatf("%s at %0d", operation, offset));
          origin = edge_count + 4;
        end
        default: fail($sformatf("unknown case line: %s", line));
      endcase
    end else if (word == "regw") begin
      void'($sscanf(line, "%s %h %h", word, number[0], number[1]));
      reg_write_word(number[0][7:0], number[1]);
      origin = edge_count + 4;
    end else if (word == "regr") begin
      void'($sscanf(line, "%s %h %h %h", word, number[0], number[1], number[2]));
      reg_check(number[0][7:0], number[1], number[2]);
      origin = edge_count + 4;
    end else if (word == "expect_alloc_any") begin
      void'($sscanf(line, "%s %h", word, number[0]));
      alloc_any.push_back(int'(number[0]));
    end else if (word == "end") begin
      break;
    end else begin
      fail($sformatf("unknown case line: %s", line));
    end
  end
  $fclose(file);
endtask
