#!/usr/bin/env python3
"""Reference model of Cavern-MTS: trace case in, expected rows out.

A case file holds one item a line, "#" starts a comment:
  config EN BIT INDEX     CONFIG value for the chunks that start after it (decimal)
  record ADDR TS VALUE K  one record, hex fields, K is R or W
  illegal TKEEP LAST      one illegal beat (TKEEP hex, LAST 0 or 1)
  null                    a null closing beat (tkeep zero, tlast high)
  end                     tlast on the beat that holds the last record before it
Records pair into beats in order. A beat with one record carries tkeep 0000FFFF.
"""

import argparse
import sys

MASK32 = 0xFFFFFFFF
CHUNK_LIMIT = 2048
SINGLE_BLOCK = 8

TKEEP_FULL = 0xFFFFFFFF
TKEEP_HALF = 0x0000FFFF
TKEEP_NONE = 0x00000000

ERR_TS = 1
ERR_ADDR = 2
ERR_READ = 4
ERR_TKEEP = 8
ERR_LENGTH = 16


class CaseError(Exception):
    pass


def sort_key(record):
    addr, ts = record[0], record[1]
    return ((addr >> 2) << 32) | ts


def beats_from_case(lines):
    """Turn case lines into a list of ("beat", tkeep, last, records) and ("config", ...)."""
    items = []
    pending = []

    def flush(last):
        if len(pending) % 2 and not last:
            raise CaseError("odd record count before a beat boundary without end")
        while pending:
            pair = pending[:2]
            del pending[:2]
            is_last = last and not pending
            tkeep = TKEEP_FULL if len(pair) == 2 else TKEEP_HALF
            items.append(("beat", tkeep, is_last, pair))

    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "record":
                kind_flag = words[4].upper()
                if kind_flag not in ("R", "W"):
                    raise CaseError("record kind must be R or W")
                pending.append((int(words[1], 16) & MASK32, int(words[2], 16) & MASK32,
                                int(words[3], 16) & MASK32, 1 if kind_flag == "W" else 0))
            elif kind == "end":
                if not pending:
                    raise CaseError("end without a record before it")
                flush(True)
            elif kind == "illegal":
                flush(False)
                tkeep = int(words[1], 16) & MASK32
                last = words[2] == "1"
                if tkeep == TKEEP_NONE and last:
                    raise CaseError("tkeep zero with tlast is a null closing beat, not an illegal one")
                items.append(("beat", tkeep, last, []))
            elif kind == "null":
                flush(False)
                items.append(("beat", TKEEP_NONE, True, []))
            elif kind == "config":
                flush(False)
                items.append(("config", int(words[1]) & 1, int(words[2]) & 31, int(words[3]) & 2047))
            else:
                raise CaseError("unknown item " + kind)
        except (IndexError, ValueError, CaseError) as error:
            raise CaseError("line %d: %s" % (number, error)) from error
    flush(False)
    return items


def chunk_rows(records, config):
    """Rows of one chunk as dictionaries, and whether their order is fixed."""
    order = sorted(range(len(records)), key=lambda i: (sort_key(records[i]), i))
    sorted_records = [list(records[i]) for i in order]

    fixed_order = True
    inject_en, inject_bit, inject_index = config
    if inject_en and len(records) > inject_index:
        position = order.index(inject_index)
        sorted_records[position][0] ^= 1 << inject_bit
        # A corrupted key that crosses into another sorted run can be
        # merged anywhere, so only a chunk of one block keeps its order.
        if inject_bit >= 2 and len(records) > SINGLE_BLOCK:
            fixed_order = False

    return continuity(sorted_records), fixed_order


def continuity(sorted_records):
    rows = []
    previous = None
    expected_value = 0
    for index, (addr, ts, value, write) in enumerate(sorted_records):
        word = addr >> 2
        row = {"addr": addr, "ts": ts, "value": value, "write": write,
               "gap1": 0, "first": 1, "err_ts": 0, "err_addr": 0, "err_read": 0,
               "last": int(index == len(sorted_records) - 1)}
        if previous is None:
            expected_value = value
        else:
            previous_word = previous[0] >> 2
            if word == previous_word:
                row["first"] = 0
                row["gap1"] = (ts - previous[1] - 1) & MASK32
                row["err_ts"] = int(ts <= previous[1])
                row["err_read"] = int(not write and value != expected_value)
                if write:
                    expected_value = value
            else:
                row["gap1"] = (word - previous_word - 1) & MASK32
                row["err_addr"] = int(word < previous_word)
                expected_value = value
        rows.append(row)
        previous = (addr, ts)
    return rows


def run_case(items):
    """Apply the beat rules; return a list of (rows, fixed_order) and the error mask."""
    config = (0, 0, 0)
    chunks = []
    errors = 0
    chunk_open = False
    chunk_config = config
    records = []

    def close():
        nonlocal chunk_open, records
        if records:
            chunks.append(chunk_rows(records, chunk_config))
        chunk_open = False
        records = []

    for item in items:
        if item[0] == "config":
            if chunk_open:
                raise CaseError("config inside an open chunk")
            config = item[1:]
            continue
        _, tkeep, last, beat_records = item
        if not chunk_open:
            chunk_open = True
            chunk_config = config
        legal = tkeep == TKEEP_FULL or (tkeep == TKEEP_HALF and last)
        null_closing = tkeep == TKEEP_NONE and last
        if legal:
            records.extend(beat_records)
        elif not null_closing:
            errors |= ERR_TKEEP
        if last:
            close()
        elif len(records) >= CHUNK_LIMIT:
            errors |= ERR_LENGTH
            close()

    for rows, _ in chunks:
        for row in rows:
            errors |= (ERR_TS * row["err_ts"]) | (ERR_ADDR * row["err_addr"]) | (ERR_READ * row["err_read"])
    return chunks, errors


def format_rows(chunks, errors):
    out = ["# addr ts value w limb_lo limb_hi first err_ts err_addr err_read last"]
    for number, (rows, fixed_order) in enumerate(chunks):
        note = "" if fixed_order else ", order not fixed"
        out.append("# chunk %d, %d rows%s" % (number, len(rows), note))
        for row in rows:
            out.append("%08x %08x %08x %d %04x %04x %d %d %d %d %d" % (
                row["addr"], row["ts"], row["value"], row["write"],
                row["gap1"] & 0xFFFF, row["gap1"] >> 16, row["first"],
                row["err_ts"], row["err_addr"], row["err_read"], row["last"]))
    out.append("error %02x" % errors)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case file")
    parser.add_argument("-o", "--output", help="rows file (default: standard output)")
    args = parser.parse_args()

    with open(args.case, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    try:
        chunks, errors = run_case(beats_from_case(lines))
    except CaseError as error:
        sys.exit("%s: %s" % (args.case, error))

    text = format_rows(chunks, errors)
    if args.output:
        with open(args.output, "w", encoding="ascii") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
