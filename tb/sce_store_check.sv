// Average store read-modify-write check

`timescale 1ns/1ps

module sce_store_check (
  input logic        clk,
  input logic        rst_n,
  input logic        read_request,
  input logic [10:0] read_word,
  input logic        write_request,
  input logic [10:0] write_word
);

  // read-modify-writes between their read and their write-back
  logic [10:0] open_word  [$];
  longint      open_cycle [$];

  longint cycle;
  int     reads;
  int     delay;
  int     found;
  longint age;

  // fault injection
  string  path;
  string  fault;
  string  fault_scope;
  int     fault_at;
  bit     fault_here;
  longint fault_cycle;
  logic [10:0] fault_word;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0)
      return 1'b1;
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int find(input logic [10:0] word);
    for (int k = 0; k < open_word.size(); k++) begin
      if (open_word[k] == word)
        return k;
    end
    return -1;
  endfunction

  // Force the read or the write-back request to a level
  task automatic force_request(input bit read, input bit level);
    if (read && level)
      force sce_part_store.read_request = 1'b1;
    else if (read)
      force sce_part_store.read_request = 1'b0;
    else if (level)
      force sce_part_store.write_request = 1'b1;
    else
      force sce_part_store.write_request = 1'b0;
  endtask

  // Set a forced request back to idle, then release it
  // The idle value is forced before release, because Verilator keeps a
  // released net at its forced value until its driver changes.
  task automatic release_request(input bit read);
    force_request(read, 1'b0);
    if (read)
      release sce_part_store.read_request;
    else
      release sce_part_store.write_request;
  endtask

  // Turn the faulty word's request to the other level for one cycle
  // A raised request comes offset cycles after the read or the write-back of
  // the faulty word, which must then be idle. A held write-back must be due
  // in that cycle, and late_write raises it in the next one.
  task automatic inject(input bit read, input bit level, input int offset);
    longint due;
    logic   request;
    logic [10:0] word;
    string  action;

    due = fault_cycle + offset;
    if (!read) begin
      wait (delay > 0);
      due += delay;
    end
    while (cycle < due)
      @(negedge clk);

    request = read ? read_request : write_request;
    word = read ? read_word : write_word;
    action = read ? "read" : "written";
    if (level) begin
      if (request || word != fault_word)
        $error("fault %s not applied: the request is not idle on word %0d", fault, fault_word);
      $display("sce_store_check: %s: fault %s, word %0d %s again at cycle %0d",
               path, fault, fault_word, action, cycle);
    end else begin
      if (!request || word != fault_word)
        $error("fault %s not applied: no write-back of word %0d due", fault, fault_word);
      $display("sce_store_check: %s: fault %s, write-back of word %0d held at cycle %0d",
               path, fault, fault_word, cycle);
    end

    force_request(read, level);
    @(negedge clk);
    if (fault == "late_write") begin
      force_request(read, 1'b1);
      @(negedge clk);
    end
    release_request(read);
  endtask

  // Follow every read-modify-write from its read to its write-back
  // The store performs both requests in the next cycle, so this window is the
  // one at the SRAM port, a cycle earlier. The delay is taken from the first
  // write-back, and every later one must match it.
  initial begin
    cycle = 0;
    reads = 0;
    delay = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      open_word.delete();
      open_cycle.delete();
    end else begin
      if (write_request) begin
        found = find(write_word);
        check_write_back_read: assert (found >= 0)
          else $error("write-back of word %0d with no read-modify-write of it in flight", write_word);
        if (found >= 0) begin
          age = cycle - open_cycle[found];
          if (delay == 0) begin
            delay = int'(age);
            $display("sce_store_check: %m: read-modify-writes written back %0d cycles after their read", delay);
          end
          check_fixed_delay: assert (age == delay)
            else $error("word %0d written back %0d cycles after its read, the first after %0d", write_word, age, delay);
          open_word.delete(found);
          open_cycle.delete(found);
        end
      end

      if (read_request) begin
        found = find(read_word);
        check_word_in_flight: assert (found < 0)
          else $error("word %0d read for a read-modify-write %0d cycles after its previous read, before that one's write-back",
                      read_word, cycle - open_cycle[found]);
        open_word.push_back(read_word);
        open_cycle.push_back(cycle);
        reads++;
      end

      if (delay > 0 && open_cycle.size() > 0) begin
        check_write_back_due: assert (cycle - open_cycle[0] <= delay)
          else $error("word %0d not written back %0d cycles after its read", open_word[0], cycle - open_cycle[0]);
      end
    end
    cycle++;
  end

  final begin
    $display("sce_store_check: %m: %0d read-modify-writes checked", reads);
    check_none_open: assert (open_word.size() == 0)
      else $error("%0d read-modify-writes not written back at the end, the first of word %0d",
                  open_word.size(), open_word[0]);
  end

  // Inject one fault into the store's requests on request
  // The faults act on the fault_at-th read-modify-write: second_read repeats
  // its read two cycles later, late_write moves its write-back one cycle
  // later, lost_write drops it and extra_write repeats it two cycles later.
  // no_write drops every write-back. Only the store whose path contains
  // +store_fault_scope takes the fault.
  initial begin
    path = $sformatf("%m");
    fault = "";
    fault_scope = "";
    fault_at = 40;
    void'($value$plusargs("store_fault=%s", fault));
    void'($value$plusargs("store_fault_scope=%s", fault_scope));
    void'($value$plusargs("store_fault_at=%d", fault_at));
    fault_here = fault != "" && contains(path, fault_scope);

    if (fault_here && fault == "no_write") begin
      $display("sce_store_check: %s: fault %s, every write-back dropped", path, fault);
      force_request(1'b0, 1'b0);
    end else if (fault_here) begin
      wait (reads == fault_at);
      fault_cycle = cycle - 1;
      fault_word = open_word[open_word.size() - 1];

      case (fault)
        "second_read":
          inject(1'b1, 1'b1, 2);
        "extra_write":
          inject(1'b0, 1'b1, 2);
        "late_write", "lost_write":
          inject(1'b0, 1'b0, 0);
        default:
          $error("unknown +store_fault=%s", fault);
      endcase
    end
  end

endmodule

bind sce_part_store sce_store_check u_rmw_check (.*);
