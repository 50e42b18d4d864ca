# mutants of the two A1 changes, since the sign-off's random draw of mutants cannot be pointed at them.
# each is planted in build/a1/rtl by tests/faults/a1_fault.py and must fail the A1 case named

[[fault]]
name = "a1_raw_select_cleaned"
build = "make a1-rtl && python3 tests/faults/a1_fault.py raw_select_cleaned"
fails = "bench:run/test=a1_overrange_output,revision=A1"

[[fault]]
name = "a1_raw_select_always"
build = "make a1-rtl && python3 tests/faults/a1_fault.py raw_select_always"
fails = "bench:run/test=a1_overrange_output,revision=A1"

[[fault]]
name = "a1_raw_select_capture_flag"
build = "make a1-rtl && python3 tests/faults/a1_fault.py raw_select_capture_flag"
fails = "bench:run/test=a1_overrange_output,revision=A1"

[[fault]]
name = "a1_raw_sample_halved"
build = "make a1-rtl && python3 tests/faults/a1_fault.py raw_sample_halved"
fails = "bench:run/test=a1_overrange_output,revision=A1"

[[fault]]
name = "a1_residual_raw_on_overrange"
build = "make a1-rtl && python3 tests/faults/a1_fault.py residual_raw_on_overrange"
fails = "bench:run/test=a1_overrange_output,revision=A1"

[[fault]]
name = "a1_line_flag_ignored"
build = "make a1-rtl && python3 tests/faults/a1_fault.py line_flag_ignored"
fails = "bench:run/test=a1_write_stop,revision=A1"

[[fault]]
name = "a1_overranged_word_written"
build = "make a1-rtl && python3 tests/faults/a1_fault.py overranged_word_written"
fails = "bench:run/test=a1_write_stop,revision=A1"

[[fault]]
name = "a1_line_flag_never_cleared"
build = "make a1-rtl && python3 tests/faults/a1_fault.py line_flag_never_cleared"
fails = "bench:run/test=a1_write_stop,revision=A1"

[[fault]]
name = "a1_line_flag_cleared_at_word_1"
build = "make a1-rtl && python3 tests/faults/a1_fault.py line_flag_cleared_at_word_1"
fails = "bench:run/test=a1_write_stop,revision=A1"

[[fault]]
name = "a1_pass_counted_before_gate"
build = "make a1-rtl && python3 tests/faults/a1_fault.py pass_counted_before_gate"
fails = "bench:run/test=a1_first_pass,revision=A1"

[[fault]]
name = "a1_template_count_after_gate"
build = "make a1-rtl && python3 tests/faults/a1_fault.py template_count_after_gate"
fails = "bench:run/test=a1_overrange_output,revision=A1"
