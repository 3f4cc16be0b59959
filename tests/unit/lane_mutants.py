#!/usr/bin/env python3
"""Hand mutants of the lane's context store and of the lane lines that use it, as copies for the lock-step bench"""
import argparse
import pathlib
import shutil

STORE = "rtl/rtu_context_store.sv"
LANE = "rtl/rtu_lane.sv"
SOURCES = ["rtl/rtu_fifo.sv", "rtl/rtu_park_queue.sv", STORE, LANE]

# name, file, edits as (old, new), and the reason where the mutant is equivalent
MUTANTS = [
    ("head_always_from_ring", STORE,
     [("assign head_source = ring_any ? ring_out : return_index;", "assign head_source = ring_out;")], None),
    ("ring_any_from_level_2", STORE,
     [("assign ring_any = level_q > LEVEL_WIDTH'(1);", "assign ring_any = level_q > LEVEL_WIDTH'(2);")], None),
    ("no_head_bypass_on_pop", STORE,
     [("return_write & (~return_valid | (pop & ~ring_any));", "return_write & ~return_valid;")], None),
    ("head_gate_without_reset", STORE,
     [(".enable      (head_load | rst),", ".enable      (head_load),")],
     "the head is read only while return_valid, which a reset clears"),
    ("ring_gate_without_reset", STORE,
     [(".enable      ((ring_write & write_pointer_q[i]) | rst),", ".enable      (ring_write & write_pointer_q[i]),")],
     "a ring entry is read only after a write behind the reset"),
    ("entry_write_to_all", STORE,
     [(".enable      (write_valid & (write_index == INDEX_WIDTH'(i))),", ".enable      (write_valid),")], None),
    ("park_reads_head_index", STORE,
     [("assign park_context = read_entry(entry_q, park_index);",
       "assign park_context = read_entry(entry_q, return_head_index);")], None),
    ("head_index_from_cycle_11", STORE,
     [("return_head_index <= head_source;", "return_head_index <= return_index;")], None),
    ("read_pointer_on_every_pop", STORE, [("if (head_from_ring) begin", "if (pop) begin")], None),
    ("level_drops_only_from_ring", STORE, [("- LEVEL_WIDTH'(pop);", "- LEVEL_WIDTH'(head_from_ring);")], None),
    ("head_reads_entry_10_for_11", STORE,
     [("return_head       <= read_entry(entry_q, head_source);",
       "return_head       <= read_entry(entry_q, (head_source == 4'd11) ? 4'd10 : head_source);")], None),
    ("free_index_highest_first", LANE,
     [("for (int i = LANE_CREDITS - 1; i >= 0; i--) begin", "for (int i = 0; i < LANE_CREDITS; i++) begin")],
     "any free entry serves, and the choice shows on no port"),
    ("free_priority_swapped", LANE,
     [("if (issue_take & (free_index == INDEX_WIDTH'(i))) begin\n          free_q[i] <= 1'b0;\n"
       "        end else if (park_taken & (park_index == INDEX_WIDTH'(i))) begin\n          free_q[i] <= 1'b1;",
       "if (park_taken & (park_index == INDEX_WIDTH'(i))) begin\n          free_q[i] <= 1'b1;\n"
       "        end else if (issue_take & (free_index == INDEX_WIDTH'(i))) begin\n          free_q[i] <= 1'b0;")],
     "an entry taken at issue is free and one given back is taken, so the two never meet"),
    ("issue_takes_entry_parked_now", LANE,
     [("      if (free_q[i]) begin\n        free_index",
       "      if (free_q[i] | (park_taken & (park_index == INDEX_WIDTH'(i)))) begin\n        free_index")],
     "the park reads the entry in the cycle it is taken, and the new ray writes it ten cycles later"),
    ("new_index_at_every_idle_edge", LANE,
     [("    new_index_q   <= free_index;\n  end",
       "  end\n\n  always_ff @(posedge clk) begin\n    if (~new_valid_q) new_index_q <= free_index;\n  end")],
     "the new-ray index is used only while new_valid_q, and it is loaded at the issue edge as before"),
    ("free_reset_without_entry_0", LANE,
     [("free_q <= '1;", "free_q <= {{(LANE_CREDITS - 1){1'b1}}, 1'b0};")], None),
    ("free_mask_not_reset", LANE,
     [("    if (rst) begin\n      free_q <= '1;\n    end else begin", "    begin")], None),
    ("store_write_for_returns_only", LANE,
     [("assign store_write = valid_q[10];", "assign store_write = valid_q[10] & do_return_10;")], None),
    ("stage_1_index_from_new_ray", LANE, [("index_1   <= head_index;", "index_1   <= new_index_q;")], None),
    ("new_ray_index_unregistered", LANE,
     [("assign head_index = return_valid ? return_head_index : new_index_q;",
       "assign head_index = return_valid ? return_head_index : free_index;")], None),
    ("park_kind_from_error_bit", LANE,
     [("assign park_payload.kind = park_queue_head[INDEX_WIDTH+7];",
       "assign park_payload.kind = park_queue_head[INDEX_WIDTH+6];")], None),
    ("park_id_from_store", LANE,
     [("assign park_payload.id = park_queue_head[INDEX_WIDTH+5:INDEX_WIDTH];",
       "assign park_payload.id = park_context.id;")],
     "a queued entry holds the ID that the queue holds, written in cycle 2 of the same pass"),
    ("index_11_from_stage_9", LANE, [("index_11     <= flight_q[10].index;", "index_11     <= flight_q[9].index;")], None),
    ("park_taken_without_valid", LANE,
     [("assign park_taken = park_valid & park_ready;", "assign park_taken = park_ready;")], None),
    ("entry_freed_a_cycle_late", LANE,
     [("  always_ff @(posedge clk) begin\n    if (rst) begin\n      free_q <= '1;",
       "  logic                   park_taken_q;\n  logic [INDEX_WIDTH-1:0] park_index_q;\n\n"
       "  always_ff @(posedge clk) begin\n    park_taken_q <= park_taken & ~rst;\n    park_index_q <= park_index;\n  end\n\n"
       "  always_ff @(posedge clk) begin\n    if (rst) begin\n      free_q <= '1;"),
      ("end else if (park_taken & (park_index == INDEX_WIDTH'(i))) begin",
       "end else if (park_taken_q & (park_index_q == INDEX_WIDTH'(i))) begin")], None),
    ("stored_steps_without_the_step", LANE,
     [("assign store_early_steps = context_2.steps + 13'(context_2.op == OP_STEP);",
       "assign store_early_steps = context_2.steps;")], None),
    ("early_write_from_stage_1", LANE, [(".early_write_index (index_2),", ".early_write_index (index_1),")], None),
    ("stage_gate_without_advance", LANE,
     [(".enable      (advance | (|valid_q[10:1]) | rst),", ".enable      ((|valid_q[10:1]) | rst),")], None),
    ("stage_gate_without_reset", LANE,
     [(".enable      (advance | (|valid_q[10:1]) | rst),", ".enable      (advance | (|valid_q[10:1])),")],
     "every stage register is read only with its stage's valid, which reset clears"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, type=pathlib.Path, help="the bench's file list")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    files = args.list.read_text().split()
    missing = [source for source in SOURCES if source not in files]
    if missing:
        raise SystemExit(f"{args.list} does not list {', '.join(missing)}")

    shutil.rmtree(args.out, ignore_errors=True)
    for name, path, edits, reason in MUTANTS:
        folder = args.out / name
        (folder / "rtl").mkdir(parents=True)
        for source in SOURCES:
            shutil.copy(source, folder / source)

        target = folder / path
        text = target.read_text()
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"mutant {name}: the edit matches {text.count(old)} places in {path}")
            text = text.replace(old, new)
        target.write_text(text)

        mutant_files = [str(folder / line) if line in SOURCES else line for line in files]
        (folder / "lane.f").write_text("\n".join(mutant_files) + "\n")
        (folder / "expected").write_text(f"equivalent, {reason}\n" if reason else "killed\n")
        print(name)


if __name__ == "__main__":
    main()
