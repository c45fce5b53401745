import argparse
from pathlib import Path

SLOTS = range(4)
PIPES = range(4)

# BASE NETS
# Nets of the base controller that the change reads, by RTL signal. Each was
# found by its simulation signature, and the proof of every register and
# output after the change covers its use.
TOKEN_SET = {  # token_set[s][p] of the base, take_barrier[p] at barrier_slot[p] == s
    (0, 0): "_1373_", (0, 1): "_1370_", (0, 2): "_1368_", (0, 3): "_1375_",
    (1, 0): "_1349_", (1, 1): "_1346_", (1, 2): "_1345_", (1, 3): "_1351_",
    (2, 0): "_1270_", (2, 1): "_1235_", (2, 2): "_1200_", (2, 3): "_1302_",
    (3, 0): "_1790_", (3, 1): "_1698_", (3, 2): "_1709_", (3, 3): "_1719_",
}
COMMIT_SET_N = {  # ~commit_set[s][p]
    (0, 0): "_1378_", (0, 1): "_1383_", (0, 2): "_1386_", (0, 3): "_1380_",
    (1, 0): "_1354_", (1, 1): "_1359_", (1, 2): "_1362_", (1, 3): "_1356_",
    (2, 0): "_1313_", (2, 1): "_1306_", (2, 2): "_1309_", (2, 3): "_1318_",
    (3, 0): "_1729_", (3, 1): "_1726_", (3, 2): "_1727_", (3, 3): "_1731_",
}
ACK_TERM = {  # acked[s][p] | ack_set[s][p], and the pin of the fully_acked[s] cone that reads it
    (0, 0): ("_1848_", "_1936_/C"), (0, 1): ("_1845_", "_1936_/A"),
    (0, 2): ("_1843_", "_1934_/A"), (0, 3): ("_1935_", "_1936_/D"),
    (1, 0): ("_1855_", "_1933_/C"), (1, 1): ("_1852_", "_1933_/A"),
    (1, 2): ("_1850_", "_1931_/A"), (1, 3): ("_1932_", "_1933_/D"),
    (2, 0): ("_1861_", "_1930_/C"), (2, 1): ("_1859_", "_1930_/A"),
    (2, 2): ("_1857_", "_1927_/A"), (2, 3): ("_1929_", "_1930_/D"),
    (3, 0): ("_1868_", "_2068_/C"), (3, 1): ("_1865_", "_2068_/A"),
    (3, 2): ("_1863_", "_2066_/A"), (3, 3): ("_2067_", "_2068_/D"),
}
BUSY = {0: "_1169_", 1: "_1249_", 2: "_1175_", 3: "_1174_"}
ALLOC_OR_RESET = {0: "pin:_1810_/Y", 1: "pin:_1819_/Y", 2: "pin:_1882_/Y"}  # rst | alloc[s]
NO_ALLOC_NO_RESET = {3: "pin:_1833_/Y"}  # ~(rst | alloc[s]), the only form slot 3 has
TAKE_BARRIER = {0: "_1685_", 1: "_1694_", 2: "_1705_", 3: "_1715_"}
TAKE_COMMIT = {0: "_1312_", 1: "_1305_", 2: "_1308_", 3: "_1316_"}
COMMIT_OK = {0: "_1339_", 1: "_1226_", 2: "_1329_", 3: "_1297_"}

# The four kept[s] gates of the slot-order search, busy[s] & ~AND over p of
# (done | commit_set). Slots 0 and 1 build it as (A1 | A2) & busy, slots 2 and
# 3 as ~(A1 & A2 | ~busy), so A1 and A2 carry the AND or its inverse.
KEPT = {0: ("_1747_", True), 1: ("_1757_", True), 2: ("_1740_", False), 3: ("_1733_", False)}
KEPT_OUT = {0: "_1748_", 1: "_1757_", 2: "_1740_", 3: "_1733_"}

# Pins of the token_sent[s][p] and candidate[p][s] cones that read the base
# token_set term (with or without reset), each moved to that term masked with
# pipe p's own bit. The term is the named net, or for slot 0 pipe 0 the
# inverted take_barrier[0] input of its OR3.
TOKEN_PINS = {
    (0, 1): ("_1370_", ["_1814_/B"]),
    (0, 2): ("_1368_", ["_1813_/A2", "_1998_/C"]),
    (0, 3): ("_1375_", ["_2107_/A2", "_2028_/A3"]),
    (1, 0): ("_1349_", ["_1826_/A2", "_1955_/A3"]),
    (1, 1): ("_1346_", ["_1823_/B"]),
    (1, 2): ("_1345_", ["_1821_/B"]),
    (1, 3): ("_2022_", ["_2104_/A", "_2023_/B1"]),
    (2, 0): ("_1270_", ["_1832_/A2", "_1950_/A3"]),
    (2, 1): ("_1235_", ["_1830_/A2", "_1970_/A3"]),
    (2, 2): ("_1200_", ["_1829_/A2", "_1989_/A3"]),
    (2, 3): ("_2013_", ["_2103_/B", "_2016_/B1"]),
    (3, 0): ("_1840_", ["_1841_/B", "_2064_/B1"]),
    (3, 1): ("_1837_", ["_1838_/B", "_2061_/A1"]),
    (3, 2): ("_1835_", ["_1836_/B", "_2056_/A3"]),
    (3, 3): ("_2032_", ["_2102_/B", "_2033_/B1"]),
}
TOKEN_OR3 = "_1817_/A"

# The old sel drivers of the BARRIER bits, the inverter that fed
# take_barrier[0] to the slot 0 token term, and the done | commit_set terms
# that only the kept gates read.
SUPERSEDED = [
    "_2038_", "_2041_", "_2045_", "_2050_", "_1816_",
    "_1728_", "_1732_", "_1734_", "_1735_", "_1736_", "_1738_", "_1739_", "_1745_",
    "_1746_", "_1751_", "_1752_", "_1753_", "_1754_", "_1755_", "_1756_",
]

# HEAD MASK
# head_mask[4*p+q] is bit q of pipe p's head flit, head_data[128*(3-p)+122+q].
def head_mask(p, q):
    return f"top:head_data[{128 * (3 - p) + 122 + q}]"


def register(name):
    return f"{name}$_SDFF_PP0_"


# D-pin drivers of the base registers that the change selects from
DONE_D = {
    (0, 0): "_1901_", (0, 1): "_1899_", (0, 2): "_1897_", (0, 3): "_2076_",
    (1, 0): "_1907_", (1, 1): "_1905_", (1, 2): "_1903_", (1, 3): "_2074_",
    (2, 0): "_1913_", (2, 1): "_1911_", (2, 2): "_1909_", (2, 3): "_2072_",
    (3, 0): "_1926_", (3, 1): "_1924_", (3, 2): "_1922_", (3, 3): "_2070_",
}
BUSY_D = {0: "_1809_", 1: "_1806_", 2: "_1803_", 3: "_2116_"}
FREED_Q_D = {0: "_1390_", 1: "_1366_", 2: "_1324_", 3: "_2148_"}
OLDEST_D = {"oldest[0]": "_1785_", "ahead[7]": "_1779_"}  # ahead[7] holds oldest[1]


class Change:
    def __init__(self):
        self.lines = []

    def gate(self, name, master, output, **pins):
        inputs = " ".join(f"{pin}={signal}" for pin, signal in pins.items())
        self.lines.append(f"gate {name} {master}_ASAP7_75t_SL {inputs} {output}=net:{name}")
        return f"net:{name}"

    def flop(self, name, data):
        self.lines.append(f"flop {name} SDFHx1_ASAP7_75t_L D={data} QN=net:{name}")
        return f"net:{name}"

    def reconnect(self, pin, signal):
        self.lines.append(f"reconnect {pin} {signal}")

    def output(self, port, signal):
        self.lines.append(f"output {port} {signal}")

    def supersede(self, instance):
        self.lines.append(f"supersede {instance}")


def pin(gate, name="Y"):
    return f"pin:{gate}/{name}"


def build():
    change = Change()
    gate = change.gate
    rst = "port:rst"

    # OWN MASK BIT
    # Every pass term carries ~rst, so a pass never shows during reset and the
    # base reset terms stay in charge.
    pass_mask = {p: gate(f"eco_pass_mask_p{p}", "NOR2x1", "Y", A=head_mask(p, p), B=rst) for p in PIPES}

    # MASK REGISTERS
    # mask[s][q] takes the OR of the claiming pipes' head masks. A pipe that
    # meets slot s with its token_set term claims it exactly when s is free.
    not_busy = {s: gate(f"eco_free_s{s}", "NOR2x1", "Y", A=pin(BUSY[s]), B=rst) for s in SLOTS}
    alloc_or_reset = dict(ALLOC_OR_RESET)
    for s, net in NO_ALLOC_NO_RESET.items():
        alloc_or_reset[s] = gate(f"eco_alloc_or_reset_s{s}", "INVx1", "Y", A=net)
    mask_n = {}
    for s in SLOTS:
        for q in PIPES:
            low = gate(f"eco_mask_low_s{s}_q{q}", "AOI22x1", "Y",
                       A1=pin(TOKEN_SET[s, 0]), A2=head_mask(0, q), B1=pin(TOKEN_SET[s, 1]), B2=head_mask(1, q))
            high = gate(f"eco_mask_high_s{s}_q{q}", "AOI22x1", "Y",
                        A1=pin(TOKEN_SET[s, 2]), A2=head_mask(2, q), B1=pin(TOKEN_SET[s, 3]), B2=head_mask(3, q))
            claimed = gate(f"eco_mask_claimed_s{s}_q{q}", "NAND2x1", "Y", A=low, B=high)
            keep = gate(f"eco_mask_keep_s{s}_q{q}", "NOR2x1", "Y", A=alloc_or_reset[s], B=f"net:mask[{s}][{q}]")
            data = gate(f"eco_mask_d_s{s}_q{q}", "AO21x1", "Y", A1=not_busy[s], A2=claimed, B=keep)
            mask_n[s, q] = change.flop(f"mask[{s}][{q}]", data)

    # ACKNOWLEDGE TEST
    for (s, q), (term, reader) in ACK_TERM.items():
        change.reconnect(reader, gate(f"eco_ack_s{s}_q{q}", "OR2x2", "Y", A=pin(term), B=mask_n[s, q]))

    # RELEASE WITH A PASS
    # Computed beside the base release and chosen at the D pins. When a pipe
    # passes at slot s, alloc[s] is ~busy[s], so this release needs neither
    # alloc nor done_after. A busy slot is released when every pipe has its
    # done bit, commits or passes, a free slot when every pipe commits or passes.
    release = {}
    settled_all = {}
    for s in SLOTS:
        no_pass = {q: gate(f"eco_no_pass_s{s}_p{q}", "NAND2x1", "Y", A=pin(TOKEN_SET[s, q]), B=pass_mask[q])
                   for q in PIPES}
        settled = {q: gate(f"eco_settled_s{s}_p{q}", "NAND3x1", "Y",
                           A=pin(f"done[{4 * s + q}]$_SDFF_PP0_", "QN"), B=pin(COMMIT_SET_N[s, q]), C=no_pass[q])
                   for q in PIPES}
        open_1 = gate(f"eco_open_s{s}_p1", "AND2x2", "Y", A=pin(COMMIT_SET_N[s, 1]), B=no_pass[1])
        open_3 = gate(f"eco_open_s{s}_p3", "AND2x2", "Y", A=pin(COMMIT_SET_N[s, 3]), B=no_pass[3])
        closed_low = gate(f"eco_closed_low_s{s}", "AOI21x1", "Y", A1=pin(COMMIT_SET_N[s, 0]), A2=no_pass[0], B=open_1)
        closed_high = gate(f"eco_closed_high_s{s}", "AOI21x1", "Y", A1=pin(COMMIT_SET_N[s, 2]), A2=no_pass[2], B=open_3)
        closed = gate(f"eco_closed_s{s}", "AND2x2", "Y", A=closed_low, B=closed_high)
        busy_or_closed = gate(f"eco_busy_or_closed_s{s}", "OR2x2", "Y", A=pin(BUSY[s]), B=closed)
        settled_low = gate(f"eco_settled_low_s{s}", "AND3x1", "Y", A=settled[0], B=settled[1], C=settled[2])
        freed = gate(f"eco_freed_s{s}", "AND3x1", "Y", A=settled_low, B=settled[3], C=busy_or_closed)
        no_pass_all = gate(f"eco_no_pass_s{s}", "AND4x1", "Y", A=no_pass[0], B=no_pass[1], C=no_pass[2], D=no_pass[3])
        any_pass = gate(f"eco_any_pass_s{s}", "INVx1", "Y", A=no_pass_all)
        hold = gate(f"eco_hold_s{s}", "NAND2x1", "Y", A=any_pass, B=freed)
        release[s] = (hold, gate(f"eco_released_s{s}", "INVx1", "Y", A=hold))
        settled_all[s] = (settled_low, settled[3])

    # SELECTS AT THE D PINS
    # The base D logic stays the value without a pass, and each register
    # takes the pass outcome through one last gate.
    for s in SLOTS:
        hold, released = release[s]
        for q in PIPES:
            change.reconnect(f"{register(f'done[{4 * s + q}]')}/D", gate(
                f"eco_done_d_s{s}_p{q}", "AO32x1", "Y", A1=hold, A2=pin(TOKEN_SET[s, q]), A3=pass_mask[q],
                B1=hold, B2=pin(DONE_D[s, q])))
        change.reconnect(f"{register(f'busy[{s}]')}/D", gate(
            f"eco_busy_d_s{s}", "AND2x2", "Y", A=pin(BUSY_D[s]), B=hold))
        change.reconnect(f"{register(f'freed_q[{s}]')}/D", gate(
            f"eco_freed_q_d_s{s}", "OR2x2", "Y", A=pin(FREED_Q_D[s]), B=released))

    # TOKENS AND CANDIDATES
    # A pass sends no token, so the token_set term of each pipe takes its own
    # mask bit wherever token_sent and candidate read it.
    change.reconnect(TOKEN_OR3, gate("eco_token_s0_p0", "NAND2x1", "Y", A=pin(TAKE_BARRIER[0]), B=head_mask(0, 0)))
    for (s, p), (term, pins) in TOKEN_PINS.items():
        masked = gate(f"eco_token_s{s}_p{p}", "AND2x2", "Y", A=pin(term), B=head_mask(p, p))
        for reader in pins:
            change.reconnect(reader, masked)

    # SLOT ORDER
    # A pass adds to done_set, so kept[s] takes the settled terms of the pass
    # release in place of the base done | commit_set terms. The base never
    # allocates and frees a slot in one cycle, so its search has no such term.
    # That case moves oldest to next_alloc + 1 when no slot is kept.
    for s in SLOTS:
        kept_gate, inverted = KEPT[s]
        low, last = settled_all[s]
        if inverted:
            low = gate(f"eco_kept_low_s{s}", "INVx1", "Y", A=low)
            last = gate(f"eco_kept_last_s{s}", "INVx1", "Y", A=last)
        change.reconnect(f"{kept_gate}/A1", low)
        change.reconnect(f"{kept_gate}/A2", last)
    any_kept = gate("eco_any_kept", "OR4x1", "Y", **{pin_name: pin(KEPT_OUT[s]) for pin_name, s in zip("ABCD", SLOTS)})
    new_low = gate("eco_new_freed_low", "AO22x1", "Y", A1=release[0][1], A2=pin("busy[0]$_SDFF_PP0_", "QN"),
                   B1=release[1][1], B2=pin("busy[1]$_SDFF_PP0_", "QN"))
    new_high = gate("eco_new_freed_high", "AO22x1", "Y", A1=release[2][1], A2=pin("busy[2]$_SDFF_PP0_", "QN"),
                    B1=release[3][1], B2=pin("busy[3]$_SDFF_PP0_", "QN"))
    none_new = gate("eco_none_new_freed", "NOR2x1", "Y", A=new_low, B=new_high)
    step = gate("eco_oldest_step", "NOR2x1", "Y", A=any_kept, B=none_new)
    stay = gate("eco_oldest_stay", "INVx1", "Y", A=step)
    alloc_0 = gate("eco_next_alloc_0", "INVx1", "Y", A=pin("next_alloc[0]$_SDFF_PP0_", "QN"))
    alloc_1 = gate("eco_next_alloc_1", "INVx1", "Y", A=pin("next_alloc[1]$_SDFF_PP0_", "QN"))
    either = gate("eco_next_alloc_either", "NAND2x1", "Y", A=pin("next_alloc[0]$_SDFF_PP0_", "QN"),
                  B=pin("next_alloc[1]$_SDFF_PP0_", "QN"))
    not_both = gate("eco_next_alloc_not_both", "NAND2x1", "Y", A=alloc_0, B=alloc_1)
    carry = gate("eco_next_alloc_carry", "AND2x2", "Y", A=either, B=not_both)
    change.reconnect(f"{register('oldest[0]')}/D", gate(
        "eco_oldest_d_0", "AO22x1", "Y", A1=step, A2=pin("next_alloc[0]$_SDFF_PP0_", "QN"),
        B1=stay, B2=pin(OLDEST_D["oldest[0]"])))
    change.reconnect(f"{register('ahead[7]')}/D", gate(
        "eco_oldest_d_1", "AO22x1", "Y", A1=step, A2=carry, B1=stay, B2=pin(OLDEST_D["ahead[7]"])))

    # CHOICE OUTPUT
    # A pass leaves sel at NONE, so only the BARRIER bit changes. take_commit
    # implies commit_ok, which lets one AO22 carry both terms.
    for p in PIPES:
        change.output(f"sel[{3 * p + 1}]", gate(
            f"eco_sel_p{p}", "AO22x1", "Y", A1=pin(TAKE_BARRIER[p]), A2=head_mask(p, p),
            B1=pin(TAKE_COMMIT[p]), B2=pin(COMMIT_OK[p])))

    # SUPERSEDED
    for instance in SUPERSEDED:
        change.supersede(instance)
    return change.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=Path(__file__).with_name("change.txt"), type=Path)
    args = parser.parse_args()
    lines = ["# Generated by eco/metal/change.py, do not edit."] + build()
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
