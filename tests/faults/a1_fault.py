"""Deliberate test bug: plants one mutant of the revision A1 changes in the patched copy build/a1/rtl.

Each fault replaces exactly one text of one file, so a fault whose text no longer matches the patch fails to
plant instead of leaving the copy unchanged.
"""

import sys
from pathlib import Path

RTL = Path("build/a1/rtl")

SAMPLE_PATH = "cci_sample_path.v"
UPDATER = "cci_template_updater.v"
RAW_SELECT = "out_data <= transport_flag ? {transport_sample, 2'b00} : cleaned;"

FAULTS = {
    # raw sample on overrange
    "raw_select_cleaned": (SAMPLE_PATH, RAW_SELECT, "out_data <= cleaned;"),
    "raw_select_always": (SAMPLE_PATH, RAW_SELECT, "out_data <= {transport_sample, 2'b00};"),
    "raw_select_capture_flag": (SAMPLE_PATH, RAW_SELECT,
                                "out_data <= capture_flag ? {transport_sample, 2'b00} : cleaned;"),
    "raw_sample_halved": (SAMPLE_PATH, RAW_SELECT,
                          "out_data <= transport_flag ? {transport_sample[9], transport_sample, 1'b0} : cleaned;"),
    "residual_raw_on_overrange": (SAMPLE_PATH, "assign residual = scaled_sample - replica_extended;",
                                  "assign residual = transport_flag ? scaled_sample : scaled_sample - replica_extended;"),

    # template writes stopped for the rest of the line
    "line_flag_ignored": (UPDATER, "assign upd_write_enable = upd_write_valid && !read_ovr && !line_overrange;",
                          "assign upd_write_enable = upd_write_valid && !read_ovr;"),
    "overranged_word_written": (UPDATER, "assign upd_write_enable = upd_write_valid && !read_ovr && !line_overrange;",
                                "assign upd_write_enable = upd_write_valid && !line_overrange;"),
    "line_flag_never_cleared": (UPDATER, "end else if (line_first) begin\n            line_overrange <= 1'b0;",
                                "end else if (1'b0) begin\n            line_overrange <= 1'b0;"),
    "line_flag_cleared_at_word_1": (UPDATER, "end else if (line_first) begin\n            line_overrange <= 1'b0;",
                                    "end else if (dec_valid && dec_word == 9'd1) begin\n            line_overrange <= 1'b0;"),
    "pass_counted_before_gate": (UPDATER, "wire pass_complete = upd_write_enable && upd_write_word == 9'd507;",
                                 "wire pass_complete = upd_write_valid && upd_write_word == 9'd507;"),
    "template_count_after_gate": (UPDATER, "assign template_ovr_count = upd_write_valid && read_ovr;",
                                  "assign template_ovr_count = upd_write_enable && read_ovr;"),
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: a1_fault.py NAME, with NAME one of {', '.join(FAULTS)}")
    name = sys.argv[1]
    file, old, new = FAULTS[name]
    path = RTL / file
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"fault {name}: the text to replace occurs {text.count(old)} times in {path}")
    path.write_text(text.replace(old, new))
    print(f"fault {name} planted in {path}")


if __name__ == "__main__":
    main()
