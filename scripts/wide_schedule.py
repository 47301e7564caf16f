#!/usr/bin/env python3
# Wide-bank map and schedule check

import argparse
import sys
from collections import defaultdict

SAMPLES = 2048
WORDS = 512
SLOTS = 4
GROUPS = 256
PASSES = 10
EDGE_LIMIT = 10
EXPECTED_CYCLES = {1: 10330, 2: 5210, 3: 3510, 4: 2650}
SET_INDEX = {"A": 0, "B": 1}
STALE = ("stale",)


def progress(text):
    print(f"wide_schedule: {text}", flush=True)


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def remove_bits(value, bits):
    for bit in sorted(bits, reverse=True):
        value = ((value >> (bit + 1)) << bit) | (value & ((1 << bit) - 1))
    return value


def insert_zeros(value, bits):
    for bit in sorted(bits):
        value = ((value >> bit) << (bit + 1)) | (value & ((1 << bit) - 1))
    return value


# Bank maps

class BankMap:
    def __init__(self, fault):
        self.fault = fault

    def bank_of(self, word):
        if self.fault == "conflict":
            return word & 1
        return parity(word)

    def row_of(self, word):
        if self.fault == "conflict":
            return word >> 1
        return word & 0xFF

    def physical(self, set_name, word):
        return SET_INDEX[set_name] * 2 + self.bank_of(word), self.row_of(word)


# Sample layouts after k passes

def natural_place(n):
    return n >> 2, n & 3


def place_after(k, fault):
    if fault == "natural" or k in (0, PASSES):
        return natural_place
    t = 11 - k

    def place(n):
        return remove_bits(n, (t, 0)), ((n >> t) & 1) | ((n & 1) << 1)
    return place


def read_set(p):
    return "B" if p % 2 else "A"


def write_set(p):
    return "A" if p % 2 else "B"


# Group schedules
#
# A group names its two read words, its butterflies as (word, slot) of a and b
# with word 0 for P and 1 for Q, and its written words as (word id, slot
# sources). A source is ("upper", q) or ("lower", q), or in pass 10 a stage 10
# sum or difference of two such sources.

def wide_group(p, g):
    if p == 1:
        i = 4 * g
        reads = [g, g + 256]
        butterflies = [((0, q), (1, q)) for q in range(4)]
        t = 10
    else:
        t = 11 - p
        span = 1 << t
        i = insert_zeros(g, (t + 1, t, 0))
        reads = [remove_bits(i, (t + 1, 0)), remove_bits(i + span, (t + 1, 0))]
        butterflies = [((0, s), (1, s)) for s in (0, 2, 1, 3)]
    if p < PASSES:
        second = (1 << (t + 1)) if p > 1 else 2
        writes = [
            (remove_bits(i, (t, 0)), [("upper", 0), ("lower", 0), ("upper", 1), ("lower", 1)]),
            (remove_bits(i + second, (t, 0)), [("upper", 2), ("lower", 2), ("upper", 3), ("lower", 3)]),
        ]
    else:
        writes = []
        for half, word in ((0, i >> 2), (1, (i >> 2) + 1)):
            first, other = 2 * half, 2 * half + 1
            writes.append((word, [
                ("sum", ("upper", first), ("upper", other)),
                ("difference", ("upper", first), ("upper", other)),
                ("sum", ("lower", first), ("lower", other)),
                ("difference", ("lower", first), ("lower", other)),
            ]))
    return reads, butterflies, writes


# The whole transform kept in natural words, the fault that shows the edge limit
def natural_group(p, g):
    if p < PASSES:
        t = 11 - p
        span = 1 << t
        base = insert_zeros(4 * g, (t,))
        reads = [base >> 2, (base + span) >> 2]
        butterflies = [((0, q), (1, q)) for q in range(4)]
        writes = [
            (reads[0], [("upper", q) for q in range(4)]),
            (reads[1], [("lower", q) for q in range(4)]),
        ]
        return reads, butterflies, writes
    reads = [2 * g, 2 * g + 1]
    butterflies = [((0, 0), (0, 2)), ((0, 1), (0, 3)), ((1, 0), (1, 2)), ((1, 1), (1, 3))]
    writes = []
    for half in (0, 1):
        first, other = 2 * half, 2 * half + 1
        writes.append((reads[half], [
            ("sum", ("upper", first), ("upper", other)),
            ("difference", ("upper", first), ("upper", other)),
            ("sum", ("lower", first), ("lower", other)),
            ("difference", ("lower", first), ("lower", other)),
        ]))
    return reads, butterflies, writes


# Issue timing of one group at one lane count

def issue_cycle(k, lanes):
    return k // lanes


def group_timing(g, lanes):
    issues = [issue_cycle(4 * g + q, lanes) for q in range(4)]
    if lanes == 1:
        read_cycles = [issues[0], issues[2]]
    else:
        read_cycles = [issues[0]]
    feeds = [max(r for r in read_cycles if r <= issues[q]) for q in range(4)]
    return issues, read_cycles, feeds


def source_butterflies(source):
    if source[0] in ("upper", "lower"):
        return [source[1]]
    return source_butterflies(source[1]) + source_butterflies(source[2])


class Checker:
    def __init__(self, fault):
        self.fault = fault
        self.banks = BankMap(fault)
        self.failures = []

    def fail(self, kind, text):
        self.failures.append((kind, text))

    def check_map(self):
        for set_name in SET_INDEX:
            seen = {}
            for word in range(WORDS):
                location = self.banks.physical(set_name, word)
                if location in seen:
                    self.fail("map", f"set {set_name} words {seen[location]} and {word} share bank {location[0]} row {location[1]}")
                seen[location] = word
        for k in range(PASSES + 1):
            place = place_after(k, self.fault)
            seen = set(place(n) for n in range(SAMPLES))
            if len(seen) != SAMPLES or any(not (0 <= w < WORDS and 0 <= s < SLOTS) for w, s in seen):
                self.fail("map", f"layout after pass {k} is not one sample per slot")

    # Count accesses per physical bank and edge
    def conflicts(self, accesses, label):
        by_edge = defaultdict(list)
        for edge, bank, text in accesses:
            by_edge[(edge, bank)].append(text)
        count = 0
        for (edge, bank), texts in sorted(by_edge.items()):
            if len(texts) > 1:
                count += 1
                self.fail("conflict", f"bank conflict: {label} edge {edge} bank {bank}: {', '.join(texts)}")
        return count

    # Transform at one lane count

    def transform(self, lanes):
        schedule = natural_group if self.fault == "natural" else wide_group
        issue_cycles = -(-1024 // lanes)
        pass_cycles = issue_cycles + 9
        memory = {}
        for word in range(WORDS):
            memory[self.banks.physical("A", word)] = [STALE] * SLOTS
            memory[self.banks.physical("B", word)] = [(SLOTS * word + s, 0) for s in range(SLOTS)]

        rows = []
        first_read = None
        last_write = None
        for p in range(1, PASSES + 1):
            base = (p - 1) * pass_cycles
            stage = p - 1
            t = 11 - p
            span = 1 << t
            source_set, target_set = read_set(p), write_set(p)
            target_place = place_after(p, self.fault)
            events = []
            groups = []
            for g in range(GROUPS):
                reads, butterflies, writes = schedule(p, g)
                issues, read_cycles, feeds = group_timing(g, lanes)
                group = {"g": g, "reads": reads, "butterflies": butterflies, "writes": writes,
                         "issues": issues, "feeds": feeds, "data": {}}
                groups.append(group)
                if len(set(reads)) != 2:
                    self.fail("schedule", f"LANES {lanes} pass {p} group {g}: reads {reads}, not two words")
                for cycle in read_cycles:
                    for word in reads:
                        events.append((base + cycle, 0, "read", group, cycle, word))
                last_issue = max(issues)
                for word, sources in writes:
                    used = sorted(set(q for source in sources for q in source_butterflies(source)))
                    # Hold both words of a group at three lanes until its last butterfly, which keeps one write per edge
                    if lanes == 3:
                        finish = last_issue
                    else:
                        finish = max(issues[q] for q in used)
                    events.append((base + finish + 9, 1, "write", group, used, (word, sources)))

            # Replay the pass in edge order, reads before writes at one edge
            events.sort(key=lambda event: (event[0], event[1]))
            accesses = []
            done = set()
            written = defaultdict(int)
            read_count = write_count = 0
            most_edges = 0
            pairing = defaultdict(int)
            holding = defaultdict(int)
            for edge, _, kind, group, detail, word_or_write in events:
                if first_read is None:
                    first_read = edge
                if kind == "read":
                    word = word_or_write
                    bank, row = self.banks.physical(source_set, word)
                    accesses.append((edge, bank, f"pass {p} read {source_set} word {word}"))
                    group["data"][(detail, word)] = list(memory[(bank, row)])
                    read_count += 1
                    continue

                word, sources = word_or_write
                g = group["g"]
                bank, row = self.banks.physical(target_set, word)
                accesses.append((edge, bank, f"pass {p} write {target_set} word {word}"))
                write_count += 1
                last_write = edge
                written[word] += 1

                # Compute the butterflies this word needs from the words they read
                results = group.setdefault("results", {})
                for q in detail:
                    feed = group["feeds"][q]
                    if ("upper", q) not in results:
                        (a_word, a_slot), (b_word, b_slot) = group["butterflies"][q]
                        a_data = group["data"].get((feed, group["reads"][a_word]))
                        b_data = group["data"].get((feed, group["reads"][b_word]))
                        if a_data is None or b_data is None:
                            self.fail("schedule", f"LANES {lanes} pass {p} group {g} butterfly {q}: no read at cycle {feed}")
                            continue
                        a, b = a_data[a_slot], b_data[b_slot]
                        if a == STALE or b == STALE or a[1] != stage or b[1] != stage or \
                                (a[0] >> t) & 1 or b[0] != a[0] + span:
                            self.fail("data", f"LANES {lanes} pass {p} group {g} butterfly {q}: inputs {a} and {b} are not a stage {stage} pair")
                            continue
                        if (stage, a[0]) in done:
                            self.fail("data", f"LANES {lanes} pass {p}: butterfly on sample {a[0]} done twice")
                        done.add((stage, a[0]))
                        results[("upper", q)] = (a[0], stage + 1)
                        results[("lower", q)] = (b[0], stage + 1)

                    edges = edge - (base + feed)
                    most_edges = max(most_edges, edges)
                    if edges > EDGE_LIMIT:
                        self.fail("edges", f"read to write {edges} edges > {EDGE_LIMIT}: LANES {lanes} pass {p} group {g} "
                                           f"butterfly {q} read at edge {base + feed}, {target_set} word {word} written at edge {edge}")

                    # Note how long the read words and the paired word are held
                    for held in range(base + feed + 1, base + group["issues"][q] + 2):
                        holding[(held, g)] = 1

                first_result = min(base + group["issues"][q] + 7 for q in detail)
                for held in range(first_result, edge - 1):
                    pairing[(held, g, word)] = 1

                contents = []
                for source in sources:
                    value = self.evaluate(source, results)
                    if value is None:
                        self.fail("data", f"LANES {lanes} pass {p} group {g} word {word}: slot source {source} is not a result of this group")
                    contents.append(value)
                fresh = stage + 2 if p == PASSES else stage + 1
                if any(value is None or value[1] != fresh for value in contents) or len(set(contents)) != SLOTS:
                    self.fail("partial", f"LANES {lanes} pass {p} group {g}: {target_set} word {word} written in parts ({contents})")
                for slot, value in enumerate(contents):
                    if value is not None and target_place(value[0]) != (word, slot):
                        self.fail("layout", f"LANES {lanes} pass {p} group {g}: sample {value[0]} in word {word} slot {slot}, "
                                            f"the map puts it in word {target_place(value[0])[0]} slot {target_place(value[0])[1]}")
                memory[(bank, row)] = contents

            if len(done) != SAMPLES // 2:
                self.fail("data", f"LANES {lanes} pass {p}: {len(done)} of 1024 butterflies done")
            if len(written) != WORDS or any(count != 1 for count in written.values()):
                self.fail("partial", f"LANES {lanes} pass {p}: {len(written)} words written, not each of 512 once")
            pass_end = base + pass_cycles - 1
            if max(edge for edge, _, _ in accesses) > pass_end:
                self.fail("timing", f"LANES {lanes} pass {p}: last access after edge {pass_end}")
            conflicts = self.conflicts(accesses, f"LANES {lanes} pass {p}")
            per_edge = defaultdict(int)
            for key in pairing:
                per_edge[key[0]] += 1
            per_hold = defaultdict(int)
            for key in holding:
                per_hold[key[0]] += 1
            rows.append((p, source_set, target_set, read_count, write_count, issue_cycles, pass_cycles,
                         most_edges, max(per_hold.values()), max(per_edge.values()), conflicts))

        # Check natural positions in set B
        for word in range(WORDS):
            contents = memory[self.banks.physical("B", word)]
            wanted = [(SLOTS * word + s, 11) for s in range(SLOTS)]
            if contents != wanted:
                self.fail("data", f"LANES {lanes}: set B word {word} holds {contents} after pass 10, not {wanted}")
                break
        cycles = last_write - first_read + 1
        if cycles != EXPECTED_CYCLES[lanes]:
            self.fail("timing", f"LANES {lanes}: transform takes {cycles} cycles, not {EXPECTED_CYCLES[lanes]}")
        return rows, cycles, memory

    def evaluate(self, source, results):
        if source[0] in ("upper", "lower"):
            return results.get(source)
        first = self.evaluate(source[1], results)
        second = self.evaluate(source[2], results)
        if first is None or second is None or first[1] != 10 or second[1] != 10 or \
                first[0] & 1 or second[0] != first[0] + 1:
            return None
        return (first[0], 11) if source[0] == "sum" else (second[0], 11)

    # Units that own the banks outside the transform

    def ingest(self, plan):
        memory = {}
        accesses = []
        for set_name in SET_INDEX:
            for word in range(WORDS):
                memory[self.banks.physical(set_name, word)] = [STALE] * SLOTS
        counts = {"reads": 0, "writes": 0, "rmw": 0, "stall": 0}
        cycle = 0
        expected = {}
        order = []

        # Write a full word two edges after its last beat, and merge a partial one by reading it first while the input stalls
        def flush(set_name, buffer, hop):
            nonlocal cycle
            word, slots = buffer
            bank, row = self.banks.physical(set_name, word)
            if len(slots) == SLOTS:
                accesses.append((cycle + 2, bank, f"write {set_name} word {word}"))
                data = [slots[s] for s in range(SLOTS)]
            else:
                accesses.append((cycle + 2, bank, f"read {set_name} word {word}"))
                old = list(memory[(bank, row)])
                counts["reads"] += 1
                counts["rmw"] += 1
                accesses.append((cycle + 6, bank, f"write {set_name} word {word}"))
                data = [slots.get(s, old[s]) for s in range(SLOTS)]
                counts["stall"] += 5
                cycle += 5
            counts["writes"] += 1
            memory[(bank, row)] = data
            order.append((hop, set_name, word))

        for h, (start, length) in enumerate(plan):
            buffers = {}
            for tone in range(length):
                index = start + tone
                previous = plan[h - 1] if h else None
                shared = previous is not None and previous[0] <= index < previous[0] + previous[1]
                set_name = "B" if shared else "A"
                expected[(set_name, index)] = ("tone", h, index)
                word, slot = natural_place(index)
                buffer = buffers.get(set_name)
                if buffer is not None and buffer[0] != word:
                    flush(set_name, buffer, h)
                    buffer = None
                if buffer is None:
                    buffer = buffers[set_name] = (word, {})
                buffer[1][slot] = ("tone", h, index)
                cycle += 1
                if len(buffer[1]) == SLOTS:
                    flush(set_name, buffer, h)
                    del buffers[set_name]
            for set_name in sorted(buffers):
                flush(set_name, buffers[set_name], h)

        for (set_name, index), value in expected.items():
            word, slot = natural_place(index)
            if memory[self.banks.physical(set_name, word)][slot] != value:
                self.fail("data", f"ingest plan {plan}: set {set_name} sample {index} lost")
        for set_name in SET_INDEX:
            for word in range(WORDS):
                for slot in range(SLOTS):
                    if (set_name, SLOTS * word + slot) not in expected and \
                            memory[self.banks.physical(set_name, word)][slot] != STALE:
                        self.fail("partial", f"ingest: set {set_name} word {word} slot {slot} overwritten without a tone")
        for h in range(len(plan)):
            for set_name in SET_INDEX:
                words = [w for hop, s, w in order if hop == h and s == set_name]
                if words != sorted(words):
                    self.fail("order", f"ingest: hop {h} set {set_name} words out of natural order")
        conflicts = self.conflicts(accesses, "ingest")
        return counts, conflicts, memory, accesses

    def estimator(self, plan, memory):
        accesses = []
        reads = 0
        edge = 0
        for k in range(len(plan) - 1):
            low = max(plan[k][0], plan[k + 1][0])
            high = min(plan[k][0] + plan[k][1], plan[k + 1][0] + plan[k + 1][1]) - 1
            if high - low + 1 < 2:
                continue
            for index in range(low, high + 1):
                word, slot = natural_place(index)
                for set_name, hop in (("A", k), ("B", k + 1)):
                    bank, row = self.banks.physical(set_name, word)
                    accesses.append((edge + 2, bank, f"read {set_name} word {word}"))
                    reads += 1
                    if memory[(bank, row)][slot] != ("tone", hop, index):
                        self.fail("data", f"estimator pair {k}: set {set_name} sample {index} is not hop {hop}'s tone")
                edge += 2
        return reads, self.conflicts(accesses, "estimator")

    def derotator(self):
        accesses = []
        for word in range(WORDS):
            accesses.append((SLOTS * word + 2, self.banks.physical("A", word)[0], f"read A word {word}"))
            accesses.append((SLOTS * word + 3 + 8 + 2, self.banks.physical("B", word)[0], f"write B word {word}"))
        return WORDS, WORDS, self.conflicts(accesses, "derotator")

    def search(self, memory):
        accesses = []
        taps = []
        for t in range(WORDS):
            word = bitrev(t, 9)
            bank, row = self.banks.physical("B", word)
            accesses.append((t + 2, bank, f"read B word {word}"))
            got = [bitrev(position, 11) for position, _ in memory[(bank, row)]]
            if got != [t, t + 1024, t + 512, t + 1536]:
                self.fail("data", f"search: word {word} gives taps {got}, not {t}, {t + 1024}, {t + 512}, {t + 1536}")
            taps.extend(got)
        if sorted(taps) != list(range(SAMPLES)):
            self.fail("data", "search: taps missing")
        return WORDS, self.conflicts(accesses, "search")

    def output(self, memory):
        accesses = []
        reads = 0
        for j in range(SAMPLES // 2):
            word, slot = natural_place(bitrev(2 * j, 11))
            for tap, w in ((2 * j, word), (2 * j + 1, word ^ 256)):
                bank, row = self.banks.physical("B", w)
                accesses.append((j + 2, bank, f"read B word {w}"))
                reads += 1
                if bitrev(memory[(bank, row)][slot][0], 11) != tap:
                    self.fail("data", f"output word {j}: tap {tap} not in word {w} slot {slot}")
        return reads, self.conflicts(accesses, "output")


HOP_PLANS = [
    [(0, 512), (512, 512), (1024, 512), (1536, 512)],
    [(3, 512), (505, 512), (1009, 512), (1519, 512)],
    [(1500, 400), (1102, 401), (700, 405), (301, 403)],
]


def main():
    parser = argparse.ArgumentParser(description="Check the wide-bank memory map and transform schedule.")
    parser.add_argument("--fault", choices=["conflict", "natural"], help="check a known bad map, which must fail")
    parser.add_argument("--lanes", type=int, nargs="*", default=[1, 2, 3, 4])
    arguments = parser.parse_args()

    checker = Checker(arguments.fault)
    if arguments.fault:
        progress(f"fault {arguments.fault} in the map")
    checker.check_map()

    final = None
    summary = []
    for lanes in arguments.lanes:
        progress(f"transform at LANES {lanes}")
        rows, cycles, memory = checker.transform(lanes)
        final = memory
        summary.append((lanes, rows, cycles))

    # Run the other units once, because they do not depend on the lane count
    units = []
    for plan in HOP_PLANS:
        progress(f"ingest and estimator on hops {plan}")
        counts, conflicts, memory, _ = checker.ingest(plan)
        name = " ".join(f"{start}+{length}" for start, length in plan)
        units.append(("ingest", name, counts["reads"], counts["writes"], counts["rmw"], conflicts))
        reads, conflicts = checker.estimator(plan, memory)
        units.append(("estimator", name, reads, 0, 0, conflicts))
    progress("derotator, search and output")
    reads, writes, conflicts = checker.derotator()
    units.append(("derotator", "A word w to B word w", reads, writes, 0, conflicts))
    if final is not None:
        reads, conflicts = checker.search(final)
        units.append(("search", "B words bitrev9(t)", reads, 0, 0, conflicts))
        reads, conflicts = checker.output(final)
        units.append(("output", "B words w and w^256", reads, 0, 0, conflicts))

    print()
    print("r->w: most edges from bank read to bank write, held: read word pairs held at once, "
          "paired: words in the write pairing at once")
    for lanes, rows, cycles in summary:
        print()
        print(f"LANES {lanes}: transform {cycles} cycles (expected {EXPECTED_CYCLES[lanes]})")
        print(f"  {'pass':>4} {'sets':>5} {'reads':>6} {'writes':>6} {'issue':>6} {'cycles':>6} "
              f"{'r->w':>5} {'held':>5} {'paired':>6} {'conflicts':>9}")
        for p, source, target, reads, writes, issue, pass_cycles, edges, held, paired, conflicts in rows:
            print(f"  {p:>4} {source + '->' + target:>5} {reads:>6} {writes:>6} {issue:>6} {pass_cycles:>6} "
                  f"{edges:>5} {held:>5} {paired:>6} {conflicts:>9}")
        print(f"  max read to write {max(row[7] for row in rows)} edges, "
              f"conflicts {sum(row[10] for row in rows)}")

    print()
    print(f"{'unit':<10} {'case':<36} {'reads':>6} {'writes':>6} {'rmw':>4} {'conflicts':>9}")
    for unit, name, reads, writes, rmw, conflicts in units:
        print(f"{unit:<10} {name:<36} {reads:>6} {writes:>6} {rmw:>4} {conflicts:>9}")
    print()

    if checker.failures:
        kinds = defaultdict(list)
        for kind, text in checker.failures:
            kinds[kind].append(text)
        for kind, texts in kinds.items():
            for text in texts[:5]:
                print(f"FAIL {text}")
            if len(texts) > 5:
                print(f"FAIL ... {len(texts) - 5} more {kind} failures")
        print(f"wide_schedule: FAILED, {len(checker.failures)} failures")
        return 1
    print("wide_schedule: PASS, no conflict, no partial write, all edges within 10, cycles as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
