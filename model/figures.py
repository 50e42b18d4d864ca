import argparse
import math
import time

import numpy as np

import cci_model as cm
import make_cases as mc
import stimulus


def long_case(name, lines, offset_hz=0.0, use_passes=None, seed=91):
    case = mc.Case(name, lines, name)
    case.start()
    if use_passes is not None:
        case.use_passes(use_passes)
    mc.scene(case, seed=seed, carrier_offset_hz=offset_hz)
    return case


def run(case, taps=4):
    started = time.time()
    case.scene.render()
    rendered = time.time()
    result = cm.run_case(case.scene.words.tolist(), case.script, taps=taps)
    finished = time.time()
    print(f"{case.name}, TAPS {taps}: {case.edges} edges, stimulus {rendered - started:.1f} s, "
          f"model {finished - rendered:.1f} s")
    return result


REGIONS = (("words 0 to 2", 0, 2), ("words 8 to 499", 8, 499), ("words 504 to 506", 504, 506),
           ("word 507", 507, 507), ("remainder", 508, 508))


def residual_by_word(case, result):
    """Residual and interference rms in LSB on active lines of classes 0 and 1, by word of the NCO line."""
    scene = case.scene
    ports = np.array(result.ports, dtype=np.int64)
    out = ports & 0xFFF
    out = np.where(out & 0x800, out - 4096, out).astype(float)
    locked = (ports >> 12) & 1
    residual_power = np.zeros(509)
    interference_power = np.zeros(509)
    counts = np.zeros(509)
    for epoch in result.epochs:
        lines = epoch.datapath.lines
        for position, line in enumerate(lines[:-1]):
            if not line.active or len(line.classes) != 1 or line.classes[0] > 1:
                continue
            first = epoch.base + line.wrap
            last = epoch.base + lines[position + 1].wrap
            word = np.minimum((np.arange(first, last) - first) // 10, 508)
            keep = locked[first + 2:last + 2] == 1
            residual = out[first + 2:last + 2] / 4.0 - scene.x[first:last] + scene.interference[first:last]
            np.add.at(residual_power, word[keep], residual[keep] ** 2)
            np.add.at(interference_power, word[keep], scene.interference[first:last][keep] ** 2)
            np.add.at(counts, word[keep], 1)
    figures = {}
    for name, low, high in REGIONS:
        count = counts[low:high + 1].sum()
        if count:
            figures[name] = (math.sqrt(residual_power[low:high + 1].sum() / count),
                             math.sqrt(interference_power[low:high + 1].sum() / count))
    return figures


def edge_drift(result, span=50):
    """Sync edge in quarter words on locked lines: means at both ends, slope per 1,000 lines, spread."""
    points = [(line.index, line.edge) for epoch in result.epochs for line in epoch.datapath.lines
              if line.locked and line.edge is not None]
    if len(points) < 2 * span:
        return None
    index = np.array([i for i, _ in points], dtype=float)
    values = np.array([e for _, e in points], dtype=float)
    slope = np.polyfit(index, values, 1)[0] * 1000
    return {"locked lines": len(points), "first mean": round(float(values[:span].mean()), 2),
            "last mean": round(float(values[-span:].mean()), 2), "mean": round(float(values.mean()), 2),
            "slope per 1000 lines": round(float(slope), 3),
            "rms about E0": round(math.sqrt(float(np.mean((values - 24) ** 2))), 2),
            "min": int(values.min()), "max": int(values.max())}


def true_line(scene, edge):
    """Frame line of the interferer at an edge, from the stimulus time base."""
    t_us = scene.signal_time()[edge] + stimulus.FRONT_PORCH_US / 2
    return int(t_us // stimulus.LINE_US) % 525 + 1


def vertical_finds(case, result):
    """Vertical finds as (NCO line, line number set, line number of the interferer), taken at mid-line."""
    finds = []
    for epoch in result.epochs:
        lines = epoch.datapath.lines
        for previous, line in zip(lines, lines[1:]):
            if line.vertical_found and not previous.vertical_found:
                middle = min(epoch.base + line.wrap + int(stimulus.LINE_SAMPLES / 2), case.edges - 1)
                finds.append((line.index, line.number, true_line(case.scene, middle)))
    return finds


def acquisition(phases, lines, start_line=490, taps=4):
    """Lines to timing_ok, to lock and to the first cancelled line, with the sync at each start phase."""
    rows = []
    for position in range(phases):
        offset = position * stimulus.LINE_US / phases
        case = mc.Case(f"acquisition {offset:.2f} us", lines, "acquisition")
        case.start()
        mc.scene(case, seed=200 + position, start_line=start_line, offset_us=offset)
        case.scene.render()
        result = cm.run_case(case.scene.words.tolist(), case.script, taps=taps)
        datapath = result.epochs[0].datapath
        records = datapath.lines

        def first(test):
            return next((line for line in records if test(line)), None)

        timing = first(lambda line: line.timing_ok)
        locked = first(lambda line: line.locked)
        active = first(lambda line: line.active)
        falls = len(datapath.lock_falls)
        pulls = sum(1 for line in records if line.edge is None and line.e_slow == 128 and line.index > 1)
        finds = vertical_finds(case, result)
        false_finds = [f for f in finds if f[1] != f[2]]
        rows.append((offset, timing, locked, active, falls, len(datapath.cut_lines), pulls, len(finds),
                     len(false_finds)))
        print(f"  sync {offset:5.2f} us late: timing_ok at line {timing.index if timing else None}, "
              f"lock at line {locked.index if locked else None} (frame line {locked.number if locked else None}), "
              f"first cancelled line {active.index if active else None}, lock falls {falls}, "
              f"cut lines {len(datapath.cut_lines)}, no-edge pulls {pulls}, vertical finds {len(finds)}"
              + (f", false {false_finds}" if false_finds else ""))
    timing_lines = [row[1].index for row in rows if row[1] is not None]
    if timing_lines:
        print(f"  timing_ok after {min(timing_lines)} to {max(timing_lines)} lines "
              f"(median {float(np.median(timing_lines)):.0f}) over {len(timing_lines)} of {phases} start phases")
    lock_lines = [row[2].index for row in rows if row[2] is not None]
    if lock_lines:
        print(f"  lock after {min(lock_lines)} to {max(lock_lines)} lines "
              f"(median {float(np.median(lock_lines)):.0f}) over {len(lock_lines)} of {phases} start phases")
    print(f"  over the sweep: {sum(row[8] for row in rows)} false vertical finds of {sum(row[7] for row in rows)}, "
          f"{sum(row[4] for row in rows)} lock losses, {sum(1 for row in rows if row[4])} start phases with a loss")
    return rows


def seed_sweep(seeds, lines=22.1):
    """Lines to timing_ok and to lock from the locked cases' start, for each stimulus seed."""
    first_interval = []
    for seed in range(1, seeds + 1):
        case = mc.Case(f"seed {seed}", lines, "seed sweep")
        case.start()
        mc.scene(case, seed=seed)
        case.scene.render()
        result = cm.run_case(case.scene.words.tolist(), case.script)
        records = result.epochs[0].datapath.lines
        timing = next((line.index for line in records if line.timing_ok), None)
        locked = next((line for line in records if line.locked), None)
        not_good = [line.index for line in records[9:] if not line.good]
        if locked is not None and locked.number == 5 and locked.index == 17:
            first_interval.append(seed)
        else:
            print(f"  seed {seed}: timing_ok at line {timing}, lock at "
                  f"{locked.index if locked else None}, lines after 8 that were not good {not_good}")
    print(f"  {len(first_interval)} of {seeds} seeds lock at frame line 5 in NCO line 17, the first vertical "
          f"interval")


def report(case, result):
    rises = [line.index for epoch in result.epochs for previous, line in
             zip(epoch.datapath.lines, epoch.datapath.lines[1:]) if line.locked and not previous.locked]
    print(f"  lock rises at NCO lines {rises}")
    finds = vertical_finds(case, result)
    print(f"  vertical finds (NCO line, number set, interferer's line): {finds}")
    db, count = mc.residual_db(result.ports, result.xs, case.script)
    if db is not None:
        print(f"  residual_db {db:.2f} over {count} edges with out_lock high")
    skipped = [line.index for epoch in result.epochs for line in epoch.datapath.lines
               if line.locked and len(line.classes) == 1 and not line.good]
    print(f"  locked lines that write nothing after a line that was not good: {len(skipped)} {skipped[:20]}")
    margins = [mc.read_margin(epoch.datapath) for epoch in result.epochs]
    margins = [m for m in margins if m is not None]
    if margins:
        lead, word, index = min(margins)
        print(f"  updater behind the canceller's first need by at least {lead} samples (word {word}, NCO line {index})")
    for key, (value, samples) in mc.class_figures(case, result).items():
        print(f"  class {key}: {value:.1f} dB over {samples} samples")
    chroma = mc.chroma_figure(case, result)
    if chroma is not None:
        print(f"  chroma band (3.0 to 4.2 MHz) on active lines: {chroma:.1f} dB")
    for key, (residual, interference) in residual_by_word(case, result).items():
        print(f"  active lines, {key}: residual {residual:.2f} LSB rms against {interference:.1f} LSB rms "
              f"({20 * math.log10(interference / residual):.1f} dB)")
    print(f"  edge: {edge_drift(result)}")
    print(f"  loops: {mc.loop_figures(result)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lines", type=float, default=1100.0, help="length of the two long runs, 0 to skip them")
    parser.add_argument("--short", type=float, default=285.1)
    parser.add_argument("--phases", type=int, default=32, help="start phases of the acquisition sweep, 0 to skip it")
    parser.add_argument("--acquisition-lines", type=float, default=130.1)
    parser.add_argument("--seeds", type=int, default=30, help="stimulus seeds tried from the locked cases' start")
    arguments = parser.parse_args()

    # two frames at the defaults, with and without the carrier offset
    for offset in (0.0, 50.0) if arguments.lines else ():
        case = long_case(f"{arguments.lines:.0f} lines, carrier offset {offset:.0f} Hz", arguments.lines, offset)
        report(case, run(case))

    # the workload's stimulus at each interpolator size
    for taps in cm.tables.ALLOWED_TAPS if arguments.short else ():
        case = long_case(f"{arguments.short:.0f} lines, USE_PASSES 1", arguments.short, use_passes=1, seed=11)
        report(case, run(case, taps))

    # every seed from the locked cases' start, line 513 of field 2
    if arguments.seeds:
        print(f"seed sweep from line {mc.START_LINE}, seeds 1 to {arguments.seeds}")
        seed_sweep(arguments.seeds)

    # acquisition from line 490 of field 2, so that the field 1 vertical interval comes at line 39
    if arguments.phases:
        started = time.time()
        print(f"acquisition over {arguments.phases} start phases, {arguments.acquisition_lines:.0f} lines each")
        acquisition(arguments.phases, arguments.acquisition_lines)
        print(f"  {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
