#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_power_record.py : port records of the power runs
# ----------------------------------------------------------------------------
"""Subcommands on the port records that flat_power_recorder.sv writes
(lines 'TIME_PS PORT HEX'):

  order RECORD OUT               clocks ahead of other ports at each time
  window RECORD MAP_INFO OUT     activity window over the sustained maps
  compare RECORD REPLAY          outputs of the replay against the record
  activity WINDOW SAIF OUT       pin activity of the window for sta

Each prints PASS or FAIL lines and exits 1 on a failure."""

import re
import sys
from pathlib import Path

CLOCKS = ("clk", "ring_clk")
OUTPUTS = ("sample_out_strobe", "sample_out_i", "sample_out_q", "steer_ready", "map_tdata",
           "map_tvalid", "map_tlast", "ring_so", "scan_out")


def read(path):
    changes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        changes.append((int(fields[0]), fields[1], int(fields[2], 16)))
    if not changes:
        raise ValueError(f"{path}: no port changes")
    return changes


def order(record, out):
    changes = read(record)
    changes.sort(key=lambda change: (change[0], change[1] not in CLOCKS))
    Path(out).write_text("".join(f"{time} {port} {value:x}\n" for time, port, value in changes
                                 if port not in OUTPUTS))
    print(f"PASS {len(changes)} port changes ordered")
    return 0


def window(record, map_info, out):
    """From half a clock period before the strobe of the second map's first
    sample to half a period before the strobe after the last map's last
    sample. The first map runs without a map streaming beside it."""
    changes = read(record)
    maps = []
    for line in Path(map_info).read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        word = int(line, 16)
        first = (word >> 48) & 0xFFFFFFFF
        last = (word >> 16) & 0xFFFFFFFF
        if word == 0 or (word & 0xFFFF) & 0x8000:
            break
        maps.append((first, last))
    if len(maps) < 3:
        print(f"FAIL {map_info}: {len(maps)} maps, the window needs at least 3")
        return 1
    first_sample = maps[1][0]
    end_sample = maps[-1][1] + 1

    # Strobes counted while rst_n is high, as the bench counts samples
    clock_edges = [time for time, port, value in changes if port == "clk" and value == 1]
    period_ps = (clock_edges[-1] - clock_edges[1]) / (len(clock_edges) - 2)
    reset = 0
    strobe = 0
    strobes = []
    for time, port, value in changes:
        if port == "rst_n":
            reset = value
        elif port == "sample_in_strobe":
            if value == 1 and not strobe and reset:
                strobes.append(time)
            strobe = value
    if len(strobes) <= end_sample:
        print(f"FAIL {len(strobes)} strobes in the record, the window ends at sample {end_sample}")
        return 1
    start_ps = round(strobes[first_sample] - period_ps / 2)
    end_ps = round(strobes[end_sample] - period_ps / 2)
    cycles = (end_ps - start_ps) / period_ps
    Path(out).write_text(f"{start_ps} {end_ps} {period_ps / 1000:.4f} {cycles:.1f} {first_sample} {end_sample}\n")
    print(f"PASS window from {start_ps} to {end_ps} ps, samples {first_sample} to {end_sample}, "
          f"{cycles:.1f} cycles of {period_ps / 1000:.4f} ns")
    return 0


def compare(record, replay):
    """Each output's sequence of values, and their times within 1 ps."""
    def outputs(path):
        sequences = {}
        for time, port, value in read(path):
            if port in OUTPUTS:
                sequence = sequences.setdefault(port, [])
                if sequence and sequence[-1][1] == value:
                    continue
                sequence.append((time, value))
        return sequences
    expected = outputs(record)
    observed = outputs(replay)
    failed = 0
    for port in OUTPUTS:
        want = expected.get(port, [])
        got = observed.get(port, [])
        mismatch = next((index for index, (a, b) in enumerate(zip(want, got))
                         if a[1] != b[1] or abs(a[0] - b[0]) > 1), None)
        if mismatch is None and len(want) != len(got):
            mismatch = min(len(want), len(got))
        if mismatch is not None:
            failed += 1
            at = want[mismatch] if mismatch < len(want) else None
            print(f"FAIL {port}: replay differs from change {mismatch} (recorded {at})")
    if not failed:
        count = sum(len(sequence) for sequence in expected.values())
        print(f"PASS replay outputs equal the recorded run's, {count} output changes")
    return 1 if failed else 0


def activity(window_file, source, out):
    """Density and duty of every net that the SAIF holds, as lines 'PATH
    DENSITY DUTY' for sta, the path's parts joined by '/' with a divider
    inside a name escaped. Verilator's SAIF counts every net at 0 from time
    0 until the trace opens, so that time is taken off T0."""
    start_ps, end_ps = (int(value) for value in Path(window_file).read_text().split()[:2])
    window_s = (end_ps - start_ps) * 1e-12
    scope = []
    nets = 0
    short = 0
    with open(source) as reader, open(out, "w") as writer:
        for line in reader:
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
                if duration != end_ps:
                    print(f"FAIL SAIF duration {duration} ps, the window ends at {end_ps} ps")
                    return 1
            elif text.startswith("(INSTANCE "):
                scope.append(text.split(" ", 1)[1])
            elif text == "(NET":
                scope.append(None)
            elif text.startswith("(") and "(T0 " in text:
                name = text[1:].split(" ", 1)[0].replace("\\", "")
                fields = dict(re.findall(r"\((T0|T1|TC) (\d+)\)", text))
                low = int(fields["T0"]) - start_ps
                high = int(fields["T1"])
                if low < 0:
                    short += 1
                    continue
                parts = [part for part in scope[1:] if part is not None] + [name]
                path = "/".join(part.replace("/", "\\/") for part in parts)
                writer.write(f"{path} {int(fields['TC']) / window_s:.6e} {high / (low + high):.6f}\n")
                nets += 1
            elif text == ")" and scope:
                scope.pop()
    if short or nets == 0:
        print(f"FAIL SAIF: {nets} nets, {short} of them low for less than the time before the window")
        return 1
    print(f"PASS SAIF of {nets} nets counted over {end_ps - start_ps} ps")
    return 0


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    command, arguments = sys.argv[1], sys.argv[2:]
    try:
        if command == "order" and len(arguments) == 2:
            return order(*arguments)
        if command == "window" and len(arguments) == 3:
            return window(*arguments)
        if command == "compare" and len(arguments) == 2:
            return compare(*arguments)
        if command == "activity" and len(arguments) == 3:
            return activity(*arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
