#!/usr/bin/env python3
"""Supply current in short windows of a gate-level run."""

import argparse
import json
import math
import os
import re
import sys

import numpy


class Failure(Exception):
    pass


BLOCK = 1 << 26
EVENTS = ("frame", "stripe", "selftest")


def read_log(path):
    """Events of the power bench in ps: the dump's start and end, frames, stripes and the self-test's start."""
    events = []
    run = None
    with open(path, errors="replace") as log:
        for line in log:
            words = line.split()
            if line.startswith("PEAK EVENT "):
                if len(words) != 5:
                    raise Failure(f"{path}: unparsed event: {line.strip()}")
                events.append((words[2], int(words[3]), round(float(words[4]) * 1000)))
            elif line.startswith("PEAK POWER RUN:"):
                match = re.search(r"dumped from (\S+) ns to (\S+) ns", line)
                if not match:
                    raise Failure(f"{path}: unparsed result: {line.strip()}")
                run = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
    if run is None:
        raise Failure(f"{path} has no PEAK POWER RUN line, so the run did not finish")
    kinds = {kind for kind, _, _ in events}
    missing = [kind for kind in ("dump",) + EVENTS if kind not in kinds]
    if missing:
        raise Failure(f"{path} reports no {', '.join(missing)} event")
    return events, run


def read_header(path):
    """The VCD's definitions and the offset of its first time stamp, in a VCD that counts in ps."""
    ending = re.compile(rb"\$enddefinitions\s+\$end")
    head = b""
    with open(path, "rb") as vcd:
        while not ending.search(head):
            chunk = vcd.read(BLOCK)
            if not chunk:
                raise Failure(f"{path} has no $enddefinitions")
            head += chunk
    end = ending.search(head).end()
    match = re.search(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head[:end])
    if not match:
        raise Failure(f"{path} has no timescale")
    if match.group(1, 2) != (b"1", b"ps"):
        raise Failure(f"{path} counts time in {match.group(1).decode()} {match.group(2).decode()}, not 1 ps")
    return head[:end] + b"\n", end


def code_of(key):
    return sum((character - 32) * 95 ** place for place, character in enumerate(key))


def identifiers(header):
    """Identifier of every one-bit variable by its code, and the length of the longest."""
    scalars = {}
    longest = 0
    for width, key in re.findall(rb"\$var\s+\S+\s+(\d+)\s+(\S+)\s", header):
        longest = max(longest, len(key))
        if width == b"1":
            scalars[code_of(key)] = key
    if not scalars:
        raise Failure("the VCD defines no variable")
    if longest > 4:
        raise Failure(f"identifiers of {longest} characters, more than the 4 that the state table takes")
    return scalars, longest


def pieces(path, offset):
    """Line-aligned pieces of the VCD after its definitions, with their time stamps (time, line start, line end)."""
    with open(path, "rb") as vcd:
        vcd.seek(offset)
        carry = b""
        while True:
            chunk = vcd.read(BLOCK)
            if not chunk and not carry:
                return
            data = carry + (chunk or b"\n")
            end = data.rfind(b"\n") + 1
            carry = data[end:]
            if not end:
                continue
            piece = data[:end]
            marks = []
            position = 0 if piece.startswith(b"#") else piece.find(b"\n#") + 1
            while position > 0 or (position == 0 and piece.startswith(b"#") and not marks):
                stop = piece.index(b"\n", position)
                text = piece[position + 1:stop].strip()
                if not text.isdigit():
                    raise Failure(f"{path}: unparsed time stamp {piece[position:stop][:40].decode(errors='replace')}")
                marks.append((int(text), position, stop + 1))
                position = piece.find(b"\n#", stop) + 1
            yield piece, marks


KINDS = numpy.zeros(256, numpy.uint8)
KINDS[list(b"01xzXZ")] = 1
KINDS[list(b"bBrR")] = 2
KINDS[list(b"#$")] = 3


def lines_of(region, longest):
    """Text, line starts and ends of a region, and which lines are one-bit and which wider changes."""
    text = numpy.frombuffer(region, numpy.uint8)
    ends = numpy.flatnonzero(text == 10)
    starts = numpy.empty_like(ends)
    if len(ends):
        starts[0] = 0
        starts[1:] = ends[:-1] + 1
    lengths = ends - starts
    kinds = KINDS[text[numpy.minimum(starts, max(len(text) - 1, 0))]] if len(ends) else ends.astype(numpy.uint8)
    kinds[lengths == 0] = 3
    scalar = (kinds == 1) & (lengths >= 2) & (lengths <= longest + 1)
    vector = kinds == 2
    return text, starts, ends, lengths, scalar, vector, kinds


def count(path, offset, first, window, longest):
    """Change lines in every window (first + k window, first + (k + 1) window] and the last time stamp."""
    toggles = []
    current = None

    def add(time, changes):
        if time == first:
            return
        index = math.ceil((time - first) / window) - 1
        while len(toggles) <= index:
            toggles.append(0)
        toggles[index] += changes

    for piece, marks in pieces(path, offset):
        text, starts, ends, lengths, scalar, vector, kinds = lines_of(piece, longest)
        bad = ~(scalar | vector | (kinds == 3))
        if bad.any():
            line = piece[starts[bad][0]:ends[bad][0]]
            near = [time for time, start, _ in marks if start < starts[bad][0]]
            raise Failure(f"{path}: unparsed change near #{near[-1] if near else current}:"
                          f" {line[:60].decode(errors='replace')}")
        position = 0
        for time, start, end in marks:
            if current is None:
                if piece[:start].strip():
                    raise Failure(f"{path} has changes before its first time stamp")
                if time != first:
                    raise Failure(f"{path} starts at {time / 1000:.3f} ns, the bench opened its dump at"
                                  f" {first / 1000:.3f} ns")
            else:
                if time <= current:
                    raise Failure(f"{path}: time stamp #{time} after #{current}")
                add(current, piece.count(b"\n", position, start))
            current = time
            position = end
        if current is not None:
            add(current, piece.count(b"\n", position))
    if current is None:
        raise Failure(f"{path} has no time stamp")
    return toggles, current


class State:
    """Last value of every variable: one-bit ones in a table by code, wider ones by identifier."""

    def __init__(self, scalars, longest):
        self.scalars = scalars
        self.longest = longest
        self.values = numpy.zeros(95 ** longest, numpy.uint8)
        self.vectors = {}

    def absorb(self, region):
        if not region:
            return
        text, starts, ends, lengths, scalar, vector, kinds = lines_of(region, self.longest)

        # The last change of a code wins, as the one with the highest line number.
        scalar_starts = starts[scalar]
        scalar_lengths = lengths[scalar]
        codes = numpy.zeros(len(scalar_starts), numpy.int64)
        for place in range(1, self.longest + 1):
            characters = text[numpy.minimum(scalar_starts + place, len(text) - 1)].astype(numpy.int64) - 32
            codes += numpy.where(scalar_lengths > place, characters, 0) * 95 ** (place - 1)
        last = numpy.full(len(self.values), -1, numpy.int64)
        numpy.maximum.at(last, codes, numpy.arange(len(codes)))
        touched = numpy.flatnonzero(last >= 0)
        self.values[touched] = text[scalar_starts[last[touched]]]
        for start, end in zip(starts[vector], ends[vector]):
            value, _, key = region[start:end].partition(b" ")
            self.vectors[key.strip()] = value

    def dump(self):
        values = self.values
        lines = [bytes((values[code],)) + key for code, key in self.scalars.items() if values[code]]
        lines += [value + b" " + key for key, value in self.vectors.items()]
        return b"\n".join(lines)


def choose(toggles, events, first, window, candidates):
    """The windows of each event, the busiest and the one after the largest rise in changes."""
    cases = []
    for kind, number, time in events:
        if kind not in EVENTS:
            continue
        index = math.ceil((time - first) / window) - 1
        if not 1 <= index < len(toggles) - 1:
            raise Failure(f"the {kind} event at {time / 1000:.3f} ns has no window on both sides in the dump")
        label = {"frame": "first beats of a frame", "stripe": f"start of stripe {number}",
                 "selftest": "start of a self-test run"}[kind]
        cases.append({"case": label, "window": index})
    ranked = sorted(range(len(toggles)), key=lambda index: (-toggles[index], index))
    busiest = [{"case": f"busiest {rank}", "window": index} for rank, index in enumerate(ranked[:candidates], 1)]
    steps = sorted(range(len(toggles) - 1), key=lambda index: (-abs(toggles[index + 1] - toggles[index]), index))
    cases = busiest + [{"case": "largest toggle step", "window": steps[0] + 1}] + cases
    for case in cases:
        case["windows"] = [index for index in (case["window"] - 1, case["window"], case["window"] + 1)
                           if 0 <= index < len(toggles)]
    return cases


def cut(path, header, identified, offset, first, window, indices, out_dir):
    """One VCD a window: the definitions, every value at the window's start and the changes in the window."""
    starts = sorted(first + index * window for index in indices)
    state = State(*identified)
    files = {}
    windows = {}

    # A window holds the stamps after its start up to the one at its end.
    # Each open window keeps the position in the piece up to which it has
    # been written, and the last stamp that it holds.
    current = None
    done = False
    for piece, marks in pieces(path, offset):
        pending = 0
        for time, start, end in marks:
            for begin in list(windows):
                handle, finish, position, written = windows[begin]
                handle.write(piece[position:start])
                if finish < time:
                    if written != finish:
                        handle.write(b"#%d\n" % finish)
                    handle.close()
                    del windows[begin]
                else:
                    windows[begin] = (handle, finish, start, time)
            opening = [begin for begin in starts if begin < time and begin not in files]
            if opening:
                state.absorb(piece[pending:start])
                pending = start
            for begin in opening:
                files[begin] = os.path.join(out_dir, f"w{(begin - first) // window:05d}.vcd")
                handle = open(files[begin], "wb")
                handle.write(header)
                handle.write(b"#%d\n$dumpvars\n" % begin)
                handle.write(state.dump())
                handle.write(b"\n$end\n")
                windows[begin] = (handle, begin + window, start, time)
            current = time
            done = len(files) == len(starts) and not windows
            if done:
                break
        if done:
            break
        for begin in list(windows):
            handle, finish, position, written = windows[begin]
            handle.write(piece[position:])
            windows[begin] = (handle, finish, 0, written)
        if len(files) < len(starts):
            state.absorb(piece[pending:])
    for handle, _, _, _ in windows.values():
        handle.close()
    return {(begin - first) // window: name for begin, name in files.items()}


def command_cut(args):
    events, run = read_log(args.log)
    if not 1 <= args.window_clocks <= 8:
        raise Failure(f"a window of {args.window_clocks} clocks is not one of 1 to 8")
    period = round(args.period * 1000)
    if abs(period - args.period * 1000) > 1e-6:
        raise Failure(f"the period {args.period} ns is not a whole number of ps")
    window = args.window_clocks * period
    first = [time for kind, _, time in events if kind == "dump"][0]
    if first != run[0]:
        raise Failure(f"the dump event at {first} ps and the result line's start {run[0]} ps differ")

    header, offset = read_header(args.vcd)
    identified = identifiers(header)
    toggles, last_time = count(args.vcd, offset, first, window, identified[1])
    if last_time < run[1] - period:
        raise Failure(f"{args.vcd} ends at {last_time / 1000:.3f} ns, before the run's end at {run[1] / 1000:.3f} ns")
    whole = (last_time - first) // window
    toggles = (toggles + [0] * whole)[:whole]

    cases = choose(toggles, events, first, window, args.candidates)
    indices = sorted({index for case in cases for index in case["windows"]})
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if re.fullmatch(r"w\d{5}\.vcd", name):
            os.remove(os.path.join(args.out, name))
    files = cut(args.vcd, header, identified, offset, first, window, indices, args.out)

    with open(os.path.join(args.out, "windows.tsv"), "w") as table:
        table.write("# window\tstart_ns\tend_ns\tvcd\n")
        for index in indices:
            begin = first + index * window
            table.write(f"w{index:05d}\t{begin / 1000:.3f}\t{(begin + window) / 1000:.3f}\t{files[index]}\n")
    with open(os.path.join(args.out, "toggles.tsv"), "w") as table:
        table.write("window\tstart_ns\tend_ns\ttoggles\n")
        for index, value in enumerate(toggles):
            begin = first + index * window
            table.write(f"w{index:05d}\t{begin / 1000:.3f}\t{(begin + window) / 1000:.3f}\t{value}\n")
    with open(os.path.join(args.out, "choice.json"), "w") as choice:
        json.dump({"vcd": os.path.abspath(args.vcd), "log": os.path.abspath(args.log), "first_ps": first,
                   "window_ps": window, "window_clocks": args.window_clocks, "period_ns": args.period,
                   "windows": len(toggles), "cases": cases, "toggles": toggles}, choice, indent=1)
    print(f"window power: {len(toggles)} windows of {args.window_clocks} clocks from {first / 1000:.3f} ns,"
          f" {sum(toggles)} changes, {len(indices)} windows cut for {len(cases)} cases")
    for case in cases:
        print(f"window power: {case['case']}: w{case['window']:05d} ({toggles[case['window']]} changes)")


def command_report(args):
    with open(args.choice) as choice:
        chosen = json.load(choice)
    toggles = chosen["toggles"]
    power = {}
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        needed = ["window", "start_ns", "end_ns", "total_mw", "current_ma", "tiles_mw", "srams_mw", "top_mw"]
        if header[:len(needed)] != needed:
            raise Failure(f"{args.power} is not a table of the window power")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                power[int(fields["window"][1:])] = {key: float(fields[key]) for key in needed[1:]}
            except (KeyError, ValueError):
                raise Failure(f"{args.power}: unparsed line: {line.strip()[:80]}")
    indices = sorted({index for case in chosen["cases"] for index in case["windows"]})
    missing = [f"w{index:05d}" for index in indices if index not in power]
    if missing:
        raise Failure(f"{args.power} has no power for {', '.join(missing)}")
    for index in indices:
        figures = power[index]
        if not all(math.isfinite(value) for value in figures.values()) or figures["total_mw"] <= 0:
            raise Failure(f"w{index:05d} has no positive power in {args.power}")
        if abs(figures["total_mw"] / args.voltage - figures["current_ma"]) > 1e-3 * figures["current_ma"]:
            raise Failure(f"w{index:05d}: {figures['current_ma']} mA is not {figures['total_mw']} mW at {args.voltage} V")

    def current(index):
        return power[index]["current_ma"]

    steps = [(current(index + 1) - current(index), index) for index in indices if index + 1 in power]
    largest = max(indices, key=current)
    step, step_index = max(steps, key=lambda item: (abs(item[0]), -item[1]))
    # Pearson's r of changes and power over the computed windows
    values = [(toggles[index], power[index]["total_mw"]) for index in indices]
    mean_x = sum(x for x, _ in values) / len(values)
    mean_y = sum(y for _, y in values) / len(values)
    spread = math.sqrt(sum((x - mean_x) ** 2 for x, _ in values) * sum((y - mean_y) ** 2 for _, y in values))
    correlation = sum((x - mean_x) * (y - mean_y) for x, y in values) / spread if spread else float("nan")

    clocks = chosen["window_clocks"]
    lines = []
    title = f"Supply current in windows of {clocks} clock{'s' if clocks > 1 else ''}, {args.title}"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Windows of {clocks} clock{'s' if clocks > 1 else ''} of {chosen['period_ns']} ns from {chosen['first_ps'] / 1000:.3f} ns"
                 f" in ``{chosen['vcd']}``, {chosen['windows']} in the run, typical corner at {args.voltage:.2f} V.")
    lines.append("")
    widths = [28, 8, 22, 9, 9, 10, 11, 11]
    rule = " ".join("=" * width for width in widths)
    row = lambda cells: " ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    lines += [rule, row(["Case", "Window", "Time (ns)", "Changes", "Power mW", "Current mA", "Step in mA", "Step out mA"]),
              rule]
    for case in chosen["cases"]:
        index = case["window"]
        before = f"{current(index) - current(index - 1):+.2f}" if index - 1 in power else "-"
        after = f"{current(index + 1) - current(index):+.2f}" if index + 1 in power else "-"
        lines.append(row([case["case"], f"w{index:05d}",
                          f"{power[index]['start_ns']:.3f} to {power[index]['end_ns']:.3f}", str(toggles[index]),
                          f"{power[index]['total_mw']:.2f}", f"{current(index):.2f}", before, after]))
    lines += [rule, ""]
    lines += [rule, row(["Window", "", "Time (ns)", "Changes", "Power mW", "Current mA", "Tiles mW", "SRAMs mW"]), rule]
    for index in indices:
        lines.append(row([f"w{index:05d}", "", f"{power[index]['start_ns']:.3f} to {power[index]['end_ns']:.3f}",
                          str(toggles[index]), f"{power[index]['total_mw']:.2f}", f"{current(index):.2f}",
                          f"{power[index]['tiles_mw']:.2f}", f"{power[index]['srams_mw']:.2f}"]))
    lines += [rule, ""]
    lines.append(f"Largest window w{largest:05d}: {power[largest]['total_mw']:.2f} mW, {current(largest):.2f} mA.")
    lines.append(f"Largest step between adjacent windows: {step:+.2f} mA from w{step_index:05d} to w{step_index + 1:05d}.")
    lines.append(f"Changes against power over the {len(indices)} windows: r = {correlation:.3f}.")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"window power: largest w{largest:05d} {current(largest):.2f} mA ({power[largest]['total_mw']:.2f} mW),"
          f" largest step {step:+.2f} mA from w{step_index:05d} to w{step_index + 1:05d}, r = {correlation:.3f}")
    print(f"window power: table in {args.table}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cutter = commands.add_parser("cut")
    cutter.add_argument("--vcd", required=True)
    cutter.add_argument("--log", required=True)
    cutter.add_argument("--period", type=float, required=True, help="clk in ns")
    cutter.add_argument("--window-clocks", type=int, default=8)
    cutter.add_argument("--candidates", type=int, default=3)
    cutter.add_argument("--out", required=True)
    reporter = commands.add_parser("report")
    reporter.add_argument("--choice", required=True)
    reporter.add_argument("--power", required=True)
    reporter.add_argument("--voltage", type=float, required=True)
    reporter.add_argument("--title", default="workload and self-test start")
    reporter.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        command_cut(args)
    else:
        command_report(args)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"window power: {failure}", file=sys.stderr)
        sys.exit(1)
