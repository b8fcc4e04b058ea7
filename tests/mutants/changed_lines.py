import argparse
import pathlib
import shutil
import sys

# Each mutant names a source, the text it changes, which occurrence of that text, and the
# replacement. A mutant whose text is missing, or found fewer times, stops the run.
MUTANTS = {
    "revision_zero": ("rtl/csr.sv", "REGISTER_REVISION = 4'd1;", 1, "REGISTER_REVISION = 4'd0;"),
    "drop_event_wrong": ("rtl/csr.sv", "spill_drop_seen = count_event[3];", 1, "spill_drop_seen = count_event[2];"),
    "clear_never": ("rtl/csr.sv", "spill_lost_clear = control_load & register_write_data[2];", 1,
                    "spill_lost_clear = control_load & 1'b0;"),
    "clear_wrong_bit": ("rtl/csr.sv", "spill_lost_clear = control_load & register_write_data[2];", 1,
                        "spill_lost_clear = control_load & register_write_data[1];"),
    "reset_value": ("rtl/csr.sv", "spill_lost <= 1'b0;", 1, "spill_lost <= 1'b1;"),
    "set_never": ("rtl/csr.sv", "spill_lost <= 1'b1;", 1, "spill_lost <= 1'b0;"),
    "clear_kept": ("rtl/csr.sv", "spill_lost <= 1'b0;", 2, "spill_lost <= 1'b1;"),
    "clear_first": ("rtl/csr.sv", "if (spill_drop_seen) begin", 1, "if (spill_drop_seen & ~spill_lost_clear) begin"),
    "read_bit_wrong": ("rtl/csr.sv", "register_read_data[18] = spill_lost;", 1, "register_read_data[19] = spill_lost;"),
    "base_not_less_one": ("rtl/trie_level.sv", "{1'b0, read_data[71:64]} - 9'd1;", 1, "{1'b0, read_data[71:64]};"),
    "bypass_match_inverted": ("rtl/agg_table.sv", "bypass_match = write_data[123:92] == request_key;", 1,
                              "bypass_match = write_data[123:92] != request_key;"),
    "bypass_data_dropped": ("rtl/agg_table.sv", "({128{|(select & t2_bypass)}} & write_data)", 1, "128'd0"),
    "bypassed_way_kept": ("rtl/agg_table.sv", "{128{select[w] & ~t2_bypass[w]}}", 1, "{128{select[w]}}"),
    "clear_data_kept": ("rtl/agg_table.sv", "write_data & {128{t4_write[w] & ~clear_busy}}", 1, "write_data"),
    "pointer_copy_stale": ("rtl/desc_ingress.sv", "read_pointer_upper <= ~reset & (read_pointer ^ issuing);", 1,
                           "read_pointer_upper <= ~reset & read_pointer;"),
    "status_busy_late": ("rtl/agg_walker.sv", "assign status_busy = drain_busy | drain_start;", 1,
                         "assign status_busy = drain_busy;"),
    "status_epoch_late": ("rtl/agg_walker.sv", "assign status_epoch = epoch ^", 1, "assign status_epoch = epoch ^ 1'b0 &"),
    "seen_start_no_flip": ("rtl/agg_walker.sv", "| (start_seen & ~running)", 1, "| 1'b0"),
    "held_seen_start_flips": ("rtl/agg_walker.sv", "| (start_seen & ~running)", 1, "| start_seen"),
    "new_start_no_flip": ("rtl/agg_walker.sv", "| (drain_start & ~start_will_hold)", 1, "| 1'b0"),
    "held_start_flips": ("rtl/agg_walker.sv", "| (drain_start & ~start_will_hold)", 1, "| drain_start"),
    "overrun_next_dropped": ("rtl/csr.sv", "2'(count_event[6]) + 2'(overrun_event) + 2'(overrun_next)", 1,
                             "2'(count_event[6]) + 2'(overrun_event)"),
    "overrun_coming_dropped": ("rtl/csr.sv", "counter[6] + 32'(overrun_coming)", 1, "counter[6]"),
    "overrun_next_at_marker": ("rtl/agg_walker.sv", "(running & ~(marker_event & ~start_held))", 1, "running"),
    "timer_behind_start": ("rtl/csr.sv", "~drain_busy & ~drain_start & ~marker_seen", 1, "~drain_busy & ~marker_seen"),
    "timer_at_marker": ("rtl/csr.sv", "~drain_busy & ~drain_start & ~marker_seen", 1, "~drain_busy & ~drain_start"),
    "word_select_wrong": ("rtl/agg_walker.sv", "if (state_word == WALK_NEXT) begin", 1, "if (state_word == WALK_CHECK) begin"),
}

parser = argparse.ArgumentParser()
parser.add_argument("name", choices=sorted(MUTANTS) + ["list"])
parser.add_argument("--out")
arguments = parser.parse_args()

if arguments.name == "list":
    print(" ".join(sorted(MUTANTS)))
    sys.exit(0)

source, text, occurrence, replacement = MUTANTS[arguments.name]
out = pathlib.Path(arguments.out)
shutil.rmtree(out, ignore_errors=True)
shutil.copytree("rtl", out / "rtl")

path = out / source
content = path.read_text()
position = -1
for _ in range(occurrence):
    position = content.find(text, position + 1)
    if position < 0:
        sys.exit(f"mutant {arguments.name}: occurrence {occurrence} of '{text}' is not in {source}")
path.write_text(content[:position] + replacement + content[position + len(text):])
line = content.count("\n", 0, position) + 1
print(f"mutant {arguments.name}: {source}:{line}: '{text}' becomes '{replacement}'")
