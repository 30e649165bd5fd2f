// Cieza-CE pipeline checks

module cieza_pipeline_checks (
  input logic       clk,
  input logic       core_reset,
  input logic       mid_load,
  input logic       credit_available_q,
  input logic       load_next_q,
  input logic       stall,
  input logic       spatial_enable,
  input logic [2:0] slot_write,
  input logic       slot_write_bank,
  input logic [7:0] slot_write_address,
  input logic       slot_read,
  input logic       slot_read_bank,
  input logic [7:0] slot_read_address,
  input logic       entry_full,
  input logic       credit_return
);

  // Stall in the cycle of a load without credit
  stall_same_cycle: assert property (@(posedge clk) disable iff (core_reset)
      (load_next_q && !credit_available_q) |-> (stall && !spatial_enable))
    else $error("pipeline check: load pending without credit but the spatial array is enabled");

  stall_only_without_credit: assert property (@(posedge clk) disable iff (core_reset)
      stall |-> (load_next_q && !credit_available_q))
    else $error("pipeline check: stall raised with a credit available or no load pending");

  // Load only against a credit
  load_takes_credit: assert property (@(posedge clk) disable iff (core_reset)
      mid_load |-> ($past(credit_available_q) && !credit_available_q))
    else $error("pipeline check: pixel loaded into the requantizer output register without a credit");

  load_apart_from_return: assert property (@(posedge clk) disable iff (core_reset)
      mid_load |-> !$past(credit_return))
    else $error("pipeline check: credit returned at the edge that took it");

  return_only_when_taken: assert property (@(posedge clk) disable iff (core_reset)
      credit_return |-> !credit_available_q)
    else $error("pipeline check: credit returned while a credit was already available");

  // Entry free at the load
  entry_free_at_load: assert property (@(posedge clk) disable iff (core_reset)
      mid_load |-> !entry_full)
    else $error("pipeline check: temporal input entry still full when the next pixel loads");

  // Pixel in the entry within 7 cycles
  entry_latency: assert property (@(posedge clk) disable iff (core_reset)
      $past(mid_load, 7) |-> (entry_full || $past(entry_full, 1) || $past(entry_full, 2)
                              || $past(entry_full, 3) || $past(entry_full, 4)
                              || $past(entry_full, 5) || $past(entry_full, 6)))
    else $error("pipeline check: pixel not in the temporal input entry 7 cycles after its load");

  // One slot written at a time
  single_slot_write: assert property (@(posedge clk) disable iff (core_reset)
      $onehot0(slot_write))
    else $error("pipeline check: more than one slot written in one cycle");

  // Write wins over a read of the same bank
  write_read_same_bank: assert property (@(posedge clk) disable iff (core_reset)
      (slot_write != 3'b000 && slot_read) |-> (slot_read_bank != slot_write_bank))
    else $error("pipeline check: slot read and write on bank %0d in one cycle", slot_write_bank);

  // Read of a slot word only after its write
  // A pixel stays in the output register for at least 36 cycles, so a read of
  // the same word within the last eight cycles belongs to the pixel being written.
  read_after_write: assert property (@(posedge clk) disable iff (core_reset)
      (slot_write != 3'b000) |-> !(
           ($past(slot_read, 1) && $past({slot_read_bank, slot_read_address}, 1) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 2) && $past({slot_read_bank, slot_read_address}, 2) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 3) && $past({slot_read_bank, slot_read_address}, 3) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 4) && $past({slot_read_bank, slot_read_address}, 4) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 5) && $past({slot_read_bank, slot_read_address}, 5) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 6) && $past({slot_read_bank, slot_read_address}, 6) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 7) && $past({slot_read_bank, slot_read_address}, 7) == {slot_write_bank, slot_write_address})
        || ($past(slot_read, 8) && $past({slot_read_bank, slot_read_address}, 8) == {slot_write_bank, slot_write_address})))
    else $error("pipeline check: slot word bank %0d address %0d read before it was written",
                slot_write_bank, slot_write_address);

endmodule
