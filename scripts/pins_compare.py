#!/usr/bin/env python3
import argparse
import re
import sys

LOCK_HYSTERESIS = 0x12
HYSTERESIS_MASK = 0x7FF_FFFF
IRQ_ENABLE = 0x0D
ACTIVE_LOW = 0x80
REQUIRED = ["mod_code", "mod_clk", "res_data", "res_valid", "res_clk", "irq", "lock", "spi_miso", "scan_out",
            "rst_n", "spi_cs_n", "spi_sclk", "spi_mosi"]

# spi_miso goes low some cycles after spi_cs_n rises, so a read's own answer may trail its frame by this much
MISO_TAIL_PS = 100_000
# A write takes effect at the third core edge after the 40th spi_sclk edge of its frame: 100 ns after spi_cs_n
# rises, the pins follow it.
SETTLE_PS = 100_000


class TraceError(Exception):
    pass


# bit position of each pin from the header, buses expanded most significant bit first
def read_header(line, path):
    words = line.split()
    if not words or words[0] != "pins":
        raise TraceError(f"{path}: first line is not the pin list")
    positions = {}
    index = 0
    for word in words[1:]:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if bus:
            name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            positions[name] = list(range(index, index + high - low + 1))
            index += high - low + 1
        elif re.fullmatch(r"\w+", word):
            positions[word] = [index]
            index += 1
        else:
            raise TraceError(f"{path}: pin list holds '{word}'")
    missing = [name for name in REQUIRED if name not in positions]
    if missing:
        raise TraceError(f"{path}: pin list lacks {' '.join(missing)}")
    return positions, index


# changes of the pin vector in time order, without steps that settle where the last one did
def read_trace(path):
    try:
        stream = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline()
        if not header:
            raise TraceError(f"{path} is empty")
        positions, width = read_header(header, path)
        changes = []
        previous_time = -1
        end = None
        for number, line in enumerate(stream, start=2):
            if end is not None:
                raise TraceError(f"{path}:{number}: line after the end mark")
            match = re.fullmatch(r"(\d+) ([01xz]+)\n?", line)
            if match is None:
                ended = re.fullmatch(r"end (\d+)\n?", line)
                if ended is None:
                    raise TraceError(f"{path}:{number}: cannot read '{line.rstrip()}'")
                end = int(ended.group(1))
                continue
            time, value = int(match.group(1)), match.group(2)
            if len(value) != width:
                raise TraceError(f"{path}:{number}: {len(value)} pins, the pin list has {width}")
            if time <= previous_time:
                raise TraceError(f"{path}:{number}: time {time} does not advance")
            previous_time = time
            if not changes or changes[-1][1] != value:
                changes.append((time, value))
        if end is None:
            raise TraceError(f"{path} has no end mark: the run did not finish")
        if not changes:
            raise TraceError(f"{path} holds no pin values")
    return positions, changes, end


def bit(value, positions, name):
    return value[positions[name][0]]


def bits_to_int(bits):
    if len(bits) == 0 or any(b not in "01" for b in bits):
        return None
    return int("".join(bits), 2)


# SPI frames as the pins show them: command and data from spi_mosi, the answer from spi_miso, each taken at a
# rising spi_sclk edge
def spi_frames(positions, changes):
    frames = []
    frame = None
    last = None
    for time, value in changes:
        select, clock = bit(value, positions, "spi_cs_n"), bit(value, positions, "spi_sclk")
        reset = bit(value, positions, "rst_n")
        if reset != "1" and (last is None or last[2] == "1"):
            frames.append({"start": time, "end": time, "mosi": [], "miso": [], "reset": True})
            if frame is not None:
                frame["cut"] = True
        if last is not None:
            if last[0] == "1" and select == "0":
                frame = {"start": time, "mosi": [], "miso": [], "reset": False, "cut": reset != "1"}
            if frame is not None and select == "0" and last[1] == "0" and clock == "1":
                frame["mosi"].append(bit(value, positions, "spi_mosi"))
                frame["miso"].append(bit(value, positions, "spi_miso"))
            if frame is not None and select == "1":
                frame["end"] = time
                frames.append(frame)
                frame = None
        last = (select, clock, reset)
    return frames


# Reads of LOCK_HYSTERESIS after a non-zero write answer the written value in the patched design and 0 in
# release 1.0. Each gives a window in which spi_miso alone may differ, and the value that the patch must answer.
def hysteresis_reads(frames):
    written = 0
    reads = []
    for frame in frames:
        if frame["reset"]:
            written = 0
            continue
        command = bits_to_int(frame["mosi"][:8])
        if frame["cut"] or command is None or command & 0x7F != LOCK_HYSTERESIS:
            continue
        if not command & 0x80 and len(frame["mosi"]) >= 40:
            data = bits_to_int(frame["mosi"][8:40])
            written = data & HYSTERESIS_MASK if data is not None else None
        elif command & 0x80 and len(frame["mosi"]) >= 48 and written != 0:
            reads.append((frame["start"], frame["end"] + MISO_TAIL_PS, written))
    return reads


# Windows in which the base run has written IRQ_ENABLE.ACTIVE_LOW as 1, from the start of the setting write to
# SETTLE_PS after the end of the write that clears it or the start of rst_n. Release 1.2 ignores the bit, so the
# release 1.3 RTL inverts irq there: between SETTLE_PS after the setting write and the start of the clearing one,
# irq must be the inverse of the base run's, and the bit reads back as 1 in answers of IRQ_ENABLE.
def active_low_windows(frames):
    windows = []
    opened = None
    for frame in frames:
        if frame["reset"]:
            if opened is not None:
                windows.append((opened[0], opened[1], frame["start"], frame["start"] + SETTLE_PS))
                opened = None
            continue
        command = bits_to_int(frame["mosi"][:8])
        if frame["cut"] or command is None or command & 0x7F != IRQ_ENABLE or command & 0x80 or len(frame["mosi"]) < 40:
            continue
        data = bits_to_int(frame["mosi"][8:40])
        if data is None:
            raise TraceError(f"IRQ_ENABLE write at {frame['start'] / 1000:.3f} ns carries unknown data")
        if data & ACTIVE_LOW and opened is None:
            opened = (frame["start"], frame["end"] + SETTLE_PS)
        elif not data & ACTIVE_LOW and opened is not None:
            windows.append((opened[0], opened[1], frame["start"], frame["end"] + SETTLE_PS))
            opened = None
    if opened is not None:
        windows.append((opened[0], opened[1], None, None))
    return windows


def active_low_reads(frames, windows):
    reads = []
    for frame in frames:
        command = bits_to_int(frame["mosi"][:8])
        if frame["reset"] or frame["cut"] or command is None or command != 0x80 | IRQ_ENABLE or len(frame["mosi"]) < 48:
            continue
        if any(start <= frame["start"] and (end is None or frame["end"] <= end) for start, _, _, end in windows):
            reads.append((frame["start"], frame["end"] + MISO_TAIL_PS))
    return reads


def answer(frames, start):
    for frame in frames:
        if frame["start"] == start and not frame["reset"]:
            return bits_to_int(frame["miso"][16:48])
    return None


def describe(positions, value):
    return " ".join(f"{name}={''.join(value[i] for i in index)}" for name, index in positions.items())


def compare(test, base_path, eco_path, rule):
    positions, base, base_end = read_trace(base_path)
    eco_positions, eco, eco_end = read_trace(eco_path)
    if eco_positions != positions:
        raise TraceError(f"{eco_path}: pin list differs from {base_path}")
    base_frames = spi_frames(positions, base)
    eco_frames = spi_frames(positions, eco)
    miso = positions["spi_miso"][0]
    irq = positions["irq"][0]
    reads = hysteresis_reads(base_frames) if rule == "hysteresis" else []
    windows = active_low_windows(base_frames) if rule == "active-low" else []
    low_reads = active_low_reads(base_frames, windows)

    def within(time, window_list):
        return next((w for w in window_list if w[0] <= time <= w[1]), None)

    def active(time):
        return next((w for w in windows if w[0] <= time and (w[3] is None or time <= w[3])), None)

    def settled(time):
        return any(w[1] <= time and (w[2] is None or time < w[2]) for w in windows)

    # sweep both change lists in time order and compare the vectors at every change of either
    mismatches = []
    tolerated = set()
    base_index = eco_index = 0
    base_value = eco_value = None
    while base_index < len(base) or eco_index < len(eco):
        next_base = base[base_index][0] if base_index < len(base) else None
        next_eco = eco[eco_index][0] if eco_index < len(eco) else None
        time = min(t for t in (next_base, next_eco) if t is not None)
        if next_base == time:
            base_value = base[base_index][1]
            base_index += 1
        if next_eco == time:
            eco_value = eco[eco_index][1]
            eco_index += 1
        if base_value is None or eco_value is None:
            continue
        differing = [i for i in range(len(base_value)) if base_value[i] != eco_value[i]]
        if rule == "active-low":
            inverted = {base_value[irq] + eco_value[irq]} <= {"01", "10"}
            if settled(time) and not inverted:
                differing.append(irq)
            elif irq in differing and inverted and active(time):
                differing.remove(irq)
            window = within(time, low_reads)
            if differing == [miso] and window is not None:
                tolerated.add(window)
                differing = []
        if not differing:
            continue
        window = within(time, reads)
        if differing == [miso] and window is not None:
            tolerated.add(window)
            continue
        mismatches.append(time)
        if len(mismatches) == 1:
            print(f"{test}: first difference at {time / 1000:.3f} ns")
            print(f"  base:    {describe(positions, base_value)}")
            print(f"  patched: {describe(positions, eco_value)}")
    if base_end != eco_end:
        mismatches.append(min(base_end, eco_end))
        print(f"{test}: the runs end at {base_end / 1000:.3f} ns and {eco_end / 1000:.3f} ns")

    # the tolerated reads must answer 0 in release 1.0 and the written value in the patched design
    for start, _, written in reads:
        old, new = answer(base_frames, start), answer(eco_frames, start)
        if old != 0 or new != written:
            mismatches.append(start)
            print(f"{test}: LOCK_HYSTERESIS read at {start / 1000:.3f} ns answers {old} and {new}, expected 0 and {written}")
    # reads of IRQ_ENABLE with ACTIVE_LOW written: bit 7 reads 0 in the base and 1 in the patched design
    for start, _ in low_reads:
        old, new = answer(base_frames, start), answer(eco_frames, start)
        if old is None or old & ACTIVE_LOW or new != old | ACTIVE_LOW:
            mismatches.append(start)
            print(f"{test}: IRQ_ENABLE read at {start / 1000:.3f} ns answers {old} and {new}, expected bit 7 clear "
                  f"and the same value with bit 7 set")
    return len(base), len(eco), len(mismatches), len(tolerated), len(windows)


def verdict(path):
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.startswith("BENCH ")]
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    return lines[-1] if lines else None


RULES = {
    "hysteresis": "base is release 1.0: reads of LOCK_HYSTERESIS after a non-zero write may answer the written value",
    "active-low": "base is release 1.2: irq is inverted and IRQ_ENABLE reads bit 7 while ACTIVE_LOW is written as 1",
    "exact": "base is release 1.3 at the patched design's period: every pin equal at every time and the same verdict, "
             "which at 8 ns is a failure in some runs of the unchanged bench",
}


def main():
    parser = argparse.ArgumentParser(description="compare the pins of two runs of each bench test")
    parser.add_argument("--base", required=True, help="folder of the base release's runs (TEST.trace, TEST.log)")
    parser.add_argument("--eco", required=True, help="folder of the patched design's runs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rule", required=True, choices=sorted(RULES),
                        help="; ".join(f"{name}: {text}" for name, text in RULES.items()))
    parser.add_argument("tests", nargs="+")
    arguments = parser.parse_args()

    rows = []
    failed = 0
    for test in arguments.tests:
        base = f"{arguments.base}/{test}"
        eco = f"{arguments.eco}/{test}"
        try:
            base_verdict, eco_verdict = verdict(f"{base}.log"), verdict(f"{eco}.log")
            if arguments.rule == "exact":
                if base_verdict is None or eco_verdict != base_verdict:
                    raise TraceError(f"verdicts differ: base '{base_verdict or 'no verdict'}', patched "
                                     f"'{eco_verdict or 'no verdict'}', see {base}.log and {eco}.log")
            elif base_verdict != "BENCH PASS":
                raise TraceError(f"base run ended with '{base_verdict or 'no verdict'}', see {base}.log")
            if eco_verdict is None:
                raise TraceError(f"patched run gave no verdict, see {eco}.log")
            base_changes, eco_changes, mismatches, tolerated, windows = compare(
                test, f"{base}.trace", f"{eco}.trace", arguments.rule)
        except TraceError as error:
            print(f"{test}: {error}")
            rows.append(f"{test}\tFAIL\t-\t-\t-\t-\t-\t{error}")
            failed += 1
            continue
        result = "PASS" if mismatches == 0 else "FAIL"
        failed += mismatches != 0
        rows.append(f"{test}\t{result}\t{base_changes}\t{eco_changes}\t{mismatches}\t{tolerated}\t{windows}\t{eco_verdict}")
        print(f"{test}: {result}, {base_changes} and {eco_changes} pin changes, {mismatches} differences, "
              f"{tolerated} reads under the {arguments.rule} rule, {windows} ACTIVE_LOW windows, patched run: {eco_verdict}")

    with open(arguments.report, "w") as stream:
        stream.write(f"# rule {arguments.rule}: {RULES[arguments.rule]}\n")
        stream.write("test\tresult\tchanges base\tchanges patched\tdifferences\ttolerated reads\tactive_low windows"
                     "\tpatched verdict\n")
        stream.write("\n".join(rows) + "\n")
    print(f"pins: {len(arguments.tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
