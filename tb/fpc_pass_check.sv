// Scrub coverage of every pass, bound into the RTL top by scripts/pass_check_sim.sh.
module fpc_pass_check
  import fpc_pkg::*;
(
  input logic                              clk_core,
  input logic                              core_reset_n,
  input logic [BANKS-1:0]                  bank_reset_n,
  input logic                              pass_restart,
  input logic                              pass_end,
  input logic [TIME_BITS-1:0]              pass_base,
  input logic [SHIFT_CODE_BITS-1:0]        active_shift,
  input logic [BANKS-1:0]                  issue_scrub,
  input logic [BANKS-1:0][BUCKET_BITS-1:0] scrub_bucket,
  input logic [BANKS-1:0][WINDOW_BITS-1:0] now_window,
  input logic [BANKS-1:0]                  merge_scrub,
  input logic [BANKS-1:0]                  merge_cancel,
  input logic [BANKS-1:0]                  sweep_run,
  input logic [BANKS-1:0][BUCKET_BITS-1:0] sweep_bucket
);

  localparam int MERGE_DELAY = 4;

  typedef struct packed {
    logic                   valid;
    logic [BUCKET_BITS-1:0] bucket;
    logic                   current;
    int unsigned            pass;
  } scrub_t;

  int unsigned pass_number = 1;
  int unsigned visited [BANKS][BUCKETS];
  scrub_t in_flight [BANKS][MERGE_DELAY];
  longint cycle = 0;
  longint restart_cycle = 0;
  int pass_ends = 0;
  int visits_below = 0;
  int current_visits [BANKS];
  int fewest = 0;
  int errors = 0;

  function automatic logic [WINDOW_BITS-1:0] base_window();
    return WINDOW_BITS'((pass_base >> SHIFT_BASE) >> active_shift);
  endfunction

  // A window no lower than the base, modulo the window counter
  function automatic logic window_current(logic [WINDOW_BITS-1:0] window);
    logic [WINDOW_BITS-1:0] difference;
    difference = window - base_window();
    return !difference[WINDOW_BITS-1];
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: pass check: %s", $realtime, cycle, message);
  endfunction

  // Every bucket of every bank needs a write-back since the restart that
  // judged against the pass's base or later, or a write of the reset sweep.
  function automatic void check_pass();
    int missing;
    int first;
    pass_ends++;
    for (int b = 0; b < BANKS; b++) begin
      missing = 0;
      first = -1;
      for (int k = 0; k < BUCKETS; k++) begin
        if (visited[b][k] != pass_number) begin
          missing++;
          if (first < 0) first = k;
        end
      end
      if (missing > 0) begin
        report($sformatf("pass end %0d cycles after its restart: bank %0d has %0d buckets without a current scrub, the first bucket %0d",
                         cycle - restart_cycle, b, missing, first));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (pass_ends == 1 || current_visits[b] < fewest) fewest = current_visits[b];
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    for (int b = 0; b < BANKS; b++) begin
      scrub_t done;
      done = in_flight[b][MERGE_DELAY-1];

      // write-back of the scrub issued four cycles earlier
      if (!bank_reset_n[b]) begin
        for (int stage = 0; stage < MERGE_DELAY; stage++) in_flight[b][stage].valid = 1'b0;
        done.valid = 1'b0;
      end else if (merge_scrub[b] != done.valid) begin
        report($sformatf("bank %0d: merge_scrub is %0b for an issue_scrub of %0b four cycles earlier", b, merge_scrub[b], done.valid));
      end else if (done.valid && !merge_cancel[b] && done.pass == pass_number) begin
        if (done.current) begin
          visited[b][done.bucket] = pass_number;
          current_visits[b]++;
        end else begin
          visits_below++;
        end
      end
      if (bank_reset_n[b] && sweep_run[b]) begin
        visited[b][sweep_bucket[b]] = pass_number;
        current_visits[b]++;
      end

      // scrub issue
      for (int stage = MERGE_DELAY - 1; stage > 0; stage--) in_flight[b][stage] = in_flight[b][stage-1];
      in_flight[b][0].valid = bank_reset_n[b] && issue_scrub[b];
      in_flight[b][0].bucket = scrub_bucket[b];
      in_flight[b][0].current = window_current(now_window[b]);
      in_flight[b][0].pass = pass_number;
    end
    if (core_reset_n && pass_end) check_pass();
    if (!core_reset_n || pass_restart) begin
      pass_number++;
      restart_cycle = cycle;
      for (int b = 0; b < BANKS; b++) current_visits[b] = 0;
    end
    if (errors > 0) $error("pass check: %0d errors", errors);
  end

  final begin
    $display("pass check: %0d pass ends, at least %0d current write-backs of a bank in a pass, %0d write-backs judged below their pass's base",
             pass_ends, fewest, visits_below);
  end

endmodule

bind fpc_top fpc_pass_check pass_check (
  .clk_core     (clk_core),
  .core_reset_n (core_reset_n),
  .bank_reset_n (bank_reset_n),
  .pass_restart (pass_restart),
  .pass_end     (pass_end),
  .pass_base    (pass_base),
  .active_shift (active_shift),
  .issue_scrub  ({u_bank3.issue_scrub, u_bank2.issue_scrub, u_bank1.issue_scrub, u_bank0.issue_scrub}),
  .scrub_bucket ({u_bank3.scrub_bucket, u_bank2.scrub_bucket, u_bank1.scrub_bucket, u_bank0.scrub_bucket}),
  .now_window   ({u_bank3.now_window, u_bank2.now_window, u_bank1.now_window, u_bank0.now_window}),
  .merge_scrub  ({u_bank3.merge_scrub, u_bank2.merge_scrub, u_bank1.merge_scrub, u_bank0.merge_scrub}),
  .merge_cancel ({u_bank3.merge_cancel, u_bank2.merge_cancel, u_bank1.merge_cancel, u_bank0.merge_cancel}),
  .sweep_run    ({u_bank3.sweep_run, u_bank2.sweep_run, u_bank1.sweep_run, u_bank0.sweep_run}),
  .sweep_bucket ({u_bank3.sweep_bucket, u_bank2.sweep_bucket, u_bank1.sweep_bucket, u_bank0.sweep_bucket})
);
