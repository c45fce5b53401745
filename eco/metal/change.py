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

# Pins that read ~commit_set[s][p] in the done_after cone (busy, done,
# freed_q) and in the done | commit_set terms of the kept search (oldest).
# They move to ~(commit_set | pass). The pins that feed commit_sent and
# candidate keep the plain commit term.
DONE_SET_PINS = {
    (0, 0): ["_1379_/B", "_1745_/A2"],
    (0, 1): ["_1384_/B", "_1385_/A1", "_1745_/B1"],
    (0, 2): ["_1387_/B", "_1388_/A1", "_1746_/B1"],
    (0, 3): ["_1381_/B", "_1746_/A2"],
    (1, 0): ["_1355_/B", "_1754_/B"],
    (1, 1): ["_1360_/B", "_1361_/A1"],
    (1, 2): ["_1363_/B", "_1364_/A1"],
    (1, 3): ["_1357_/B", "_1751_/B"],
    (2, 0): ["_1314_/B", "_1736_/B"],
    (2, 1): ["_1307_/B", "_1735_/B"],
    (2, 2): ["_1310_/B", "_1734_/B"],
    (2, 3): ["_1319_/B"],
    (3, 0): ["_1918_/B", "_1732_/A2"],
    (3, 1): ["_1916_/B", "_1728_/A1"],
    (3, 2): ["_1914_/B", "_1728_/B1"],
    (3, 3): ["_1919_/B", "_1732_/B1"],
}
# The kept term of slot 2 pipe 3 is built from take_commit and the candidate
# bit instead of ~commit_set, so it is rebuilt from the done flop.
KEPT_TERM_S2_P3 = "_1739_/C"
# Slot 1 reads the done | commit_set terms of pipes 1 and 2 through an AND2
# and an inverter. Its kept gate takes a NAND2 of the done flop and unset
# instead, one level shorter.
KEPT_TERMS_S1 = {(1, 1): ("done[5]", "_1756_/B"), (1, 2): ("done[6]", "_1753_/B")}

# commit_set[s][p] where the base has it, for the pipes whose pass gate
# folds the commit term in. The others are inverted from ~commit_set.
COMMIT_SET = {(2, 3): "_1317_", (3, 3): "_1730_"}
# On the slot-order paths the commit term is taken again as an AND2 of the
# two inputs of the base ~commit_set NAND2 (its slot term and take_commit),
# which skips the slow NAND2 and the inverter after it.
COMMIT_SET_INPUTS = {
    (2, 0): ("_1258_", "_1312_"), (3, 0): ("_1257_", "_1312_"),
    (2, 1): ("_1219_", "_1305_"), (3, 1): ("_1222_", "_1305_"),
}
FOLDED_SLOTS = {2, 3}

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
ALLOC_OR_RESET = {0: "pin:_1810_/Y", 1: "pin:_1819_/Y"}  # rst | alloc[s]
WEAK_ALLOC_OR_RESET = [2, 3]
NOT_RESET = "pin:_1661_/Y"  # ~rst inside the controller
ALLOC = {0: "_1377_", 1: "_1353_", 2: "_1304_", 3: "_1792_"}  # alloc[s], drive 2
TAKE_BARRIER = {0: "_1685_", 1: "_1694_", 2: "_1705_", 3: "_1715_"}
TAKE_COMMIT = {0: "_1312_", 1: "_1305_", 2: "_1308_", 3: "_1316_"}
COMMIT_OK = {0: "_1339_", 1: "_1226_", 2: "_1329_", 3: "_1297_"}
KEPT = {0: "_1748_", 1: "_1757_", 2: "_1740_", 3: "_1733_"}  # kept[s], after the change
OLDEST_D = {"oldest[0]": "_1785_", "ahead[7]": "_1779_"}  # ahead[7] holds oldest[1]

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
# take_barrier[0] to the slot 0 token term, the old kept terms of slot 2
# pipe 3 and slot 1 pipes 1 and 2, and the inverter that gave
# ~commit_set[2][3] to done_after alone.
SUPERSEDED = ["_2038_", "_2041_", "_2045_", "_2050_", "_1816_", "_1738_", "_1755_", "_1752_", "_1318_"]

# Copies of token_set for the mask and token loads. The BUFx2 share of the
# pool covers half of them, the rest are OR2 gates with one input tied low.
BUFFERED = {(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2), (1, 3)}


# HEAD MASK
# head_mask[4*p+q] is bit q of pipe p's head flit, head_data[128*(3-p)+122+q].
def head_mask(p, q):
    return f"top:head_data[{128 * (3 - p) + 122 + q}]"


# The head registers of pipes 0, 1 and 3 stand far from the pool, behind an
# INVx1 each. Their mask bits reach the pool through a floor BUFx2 near the
# register, so that the long wire and the pool loads hang off the buffer.
BUFFERED_HEADS = {0, 1, 3}


def register(name):
    return f"{name}$_SDFF_PP0_"


class Change:
    def __init__(self):
        self.lines = []

    def gate(self, name, master, output, **pins):
        inputs = " ".join(f"{pin}={signal}" for pin, signal in pins.items())
        self.lines.append(f"gate {name} {master}_ASAP7_75t_SL {inputs} {output}=net:{name}")
        return f"net:{name}"

    def floor_buffer(self, name, source):
        self.lines.append(f"gate {name} BUFx2_ASAP7_75t_L A={source} Y=net:{name}")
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

    # RESET
    # The controller's own ~rst is read in place of the rst port, because the
    # port net is the root of the reset tree and is already late and loaded.
    rst = gate("eco_reset", "INVx1", "Y", A=NOT_RESET)

    # HEAD MASK BUFFERS
    head = {}
    for p in PIPES:
        for q in PIPES:
            head[p, q] = change.floor_buffer(f"eco_head_mask_p{p}_q{q}", head_mask(p, q)) \
                if p in BUFFERED_HEADS else head_mask(p, q)

    # OWN MASK BIT
    # The pass terms carry no reset. Every register they reach through the
    # base logic takes its reset in the last base gate, and rst arrives late
    # in the layout.
    pass_mask = {p: gate(f"eco_pass_mask_p{p}", "INVx1", "Y", A=head[p, p]) for p in PIPES}

    # DONE SET
    # A pass joins commit_set in done_set, so every done_after and kept term
    # of the base takes ~(commit_set | pass) where it took ~commit_set. The
    # base then derives freed, busy, done, freed_q and kept with the pass.
    # Slots 2 and 3 fold the commit term into the pass gate, one level
    # shorter after token_set. The AOI21 share of the pool covers only these.
    unset = {}
    for (s, p), term in TOKEN_SET.items():
        if s in FOLDED_SLOTS:
            if (s, p) in COMMIT_SET:
                commit = pin(COMMIT_SET[s, p])
            elif (s, p) in COMMIT_SET_INPUTS:
                slot_term, take = COMMIT_SET_INPUTS[s, p]
                commit = gate(f"eco_commit_s{s}_p{p}", "AND2x2", "Y", A=pin(slot_term), B=pin(take))
            else:
                commit = gate(f"eco_commit_s{s}_p{p}", "INVx1", "Y", A=pin(COMMIT_SET_N[s, p]))
            unset[s, p] = gate(f"eco_unset_s{s}_p{p}", "AOI21x1", "Y", A1=pin(term), A2=pass_mask[p], B=commit)
        else:
            no_pass = gate(f"eco_no_pass_s{s}_p{p}", "NAND2x1", "Y", A=pin(term), B=pass_mask[p])
            unset[s, p] = gate(f"eco_unset_s{s}_p{p}", "AND2x2", "Y", A=pin(COMMIT_SET_N[s, p]), B=no_pass)
        for reader in DONE_SET_PINS[s, p]:
            change.reconnect(reader, unset[s, p])
    change.reconnect(KEPT_TERM_S2_P3, gate(
        "eco_kept_term_s2_p3", "NAND2x1", "Y", A=pin(register("done[11]"), "QN"), B=unset[2, 3]))
    for (s, p), (flop, reader) in KEPT_TERMS_S1.items():
        change.reconnect(reader, gate(
            f"eco_kept_term_s{s}_p{p}", "NAND2x1", "Y", A=pin(register(flop), "QN"), B=unset[s, p]))

    # TOKEN SET COPIES
    # The mask and token logic read a copy, so each base token_set net gains
    # only the copy and the pass gate as loads.
    token_set = {}
    for (s, p), term in TOKEN_SET.items():
        if (s, p) in BUFFERED:
            token_set[s, p] = gate(f"eco_token_set_s{s}_p{p}", "BUFx2", "Y", A=pin(term))
        else:
            token_set[s, p] = gate(f"eco_token_set_s{s}_p{p}", "OR2x2", "Y", A=pin(term), B="const:0")

    # MASK REGISTERS
    # mask[s][q] takes the OR of the claiming pipes' head masks. A pipe that
    # meets slot s with its token_set term claims it exactly when s is free.
    not_busy = {s: gate(f"eco_free_s{s}", "NOR2x1", "Y", A=pin(BUSY[s]), B=rst) for s in SLOTS}
    # The base rst | alloc of slots 0 and 1 is an OR2x2. Slots 2 and 3 only
    # have weak forms behind the reset tree, so they get their own.
    alloc_or_reset = dict(ALLOC_OR_RESET)
    for s in WEAK_ALLOC_OR_RESET:
        no_alloc = gate(f"eco_no_alloc_s{s}", "NOR2x1", "Y", A=rst, B=pin(ALLOC[s]))
        alloc_or_reset[s] = gate(f"eco_alloc_or_reset_s{s}", "INVx1", "Y", A=no_alloc)
    mask_n = {}
    for s in SLOTS:
        for q in PIPES:
            low = gate(f"eco_mask_low_s{s}_q{q}", "AOI22x1", "Y",
                       A1=token_set[s, 0], A2=head[0, q], B1=token_set[s, 1], B2=head[1, q])
            high = gate(f"eco_mask_high_s{s}_q{q}", "AOI22x1", "Y",
                        A1=token_set[s, 2], A2=head[2, q], B1=token_set[s, 3], B2=head[3, q])
            claimed = gate(f"eco_mask_claimed_s{s}_q{q}", "NAND2x1", "Y", A=low, B=high)
            keep = gate(f"eco_mask_keep_s{s}_q{q}", "NOR2x1", "Y", A=alloc_or_reset[s], B=f"net:mask[{s}][{q}]")
            data = gate(f"eco_mask_d_s{s}_q{q}", "AO21x1", "Y", A1=not_busy[s], A2=claimed, B=keep)
            mask_n[s, q] = change.flop(f"mask[{s}][{q}]", data)

    # ACKNOWLEDGE TEST
    for (s, q), (term, reader) in ACK_TERM.items():
        change.reconnect(reader, gate(f"eco_ack_s{s}_q{q}", "OR2x2", "Y", A=pin(term), B=mask_n[s, q]))

    # TOKENS AND CANDIDATES
    # A pass sends no token, so the token_set term of each pipe takes its own
    # mask bit wherever token_sent and candidate read it.
    change.reconnect(TOKEN_OR3, gate("eco_token_s0_p0", "NAND2x1", "Y", A=pin(TAKE_BARRIER[0]), B=head[0, 0]))
    for (s, p), (term, pins) in TOKEN_PINS.items():
        source = token_set[s, p] if term == TOKEN_SET[s, p] else pin(term)
        masked = gate(f"eco_token_s{s}_p{p}", "AND2x2", "Y", A=source, B=head[p, p])
        for reader in pins:
            change.reconnect(reader, masked)

    # SLOT ORDER
    # The base never allocates and frees a slot in one cycle, so its search
    # has no alloc & freed term. With a pass that case exists, and when no
    # slot is kept it moves oldest to next_alloc + 1. An allocated slot has
    # no done bit left, so it is freed when every pipe commits or passes.
    new_freed = {}
    for s in SLOTS:
        low = gate(f"eco_settled_low_s{s}", "NOR2x1", "Y", A=unset[s, 0], B=unset[s, 1])
        high = gate(f"eco_settled_high_s{s}", "NOR2x1", "Y", A=unset[s, 2], B=unset[s, 3])
        new_freed[s] = gate(f"eco_new_freed_s{s}", "AND4x1", "Y", A=pin(ALLOC[s]), B=NOT_RESET, C=low, D=high)
    any_new = gate("eco_any_new_freed", "OR4x1", "Y", **{pin_name: new_freed[s] for pin_name, s in zip("ABCD", SLOTS)})
    any_kept = gate("eco_any_kept", "OR4x1", "Y", **{pin_name: pin(KEPT[s]) for pin_name, s in zip("ABCD", SLOTS)})
    none_kept = gate("eco_none_kept", "INVx1", "Y", A=any_kept)
    step = gate("eco_oldest_step", "AND2x2", "Y", A=any_new, B=none_kept)
    stay = gate("eco_oldest_stay", "NAND2x1", "Y", A=any_new, B=none_kept)

    # next_alloc + 1
    alloc_0_n = pin(register("next_alloc[0]"), "QN")
    alloc_1_n = pin(register("next_alloc[1]"), "QN")
    either = gate("eco_next_alloc_either", "NAND2x1", "Y", A=alloc_0_n, B=alloc_1_n)
    carry_n = gate("eco_next_alloc_carry_n", "OAI21x1", "Y", A1=alloc_0_n, A2=alloc_1_n, B=either)
    carry = gate("eco_next_alloc_carry", "INVx1", "Y", A=carry_n)
    change.reconnect(f"{register('oldest[0]')}/D", gate(
        "eco_oldest_d_0", "AO22x1", "Y", A1=step, A2=alloc_0_n, B1=stay, B2=pin(OLDEST_D["oldest[0]"])))
    change.reconnect(f"{register('ahead[7]')}/D", gate(
        "eco_oldest_d_1", "AO22x1", "Y", A1=step, A2=carry, B1=stay, B2=pin(OLDEST_D["ahead[7]"])))

    # CHOICE OUTPUT
    # A pass leaves sel at NONE, so only the BARRIER bit changes. take_commit
    # implies commit_ok, which lets one AO22 carry both terms.
    for p in PIPES:
        change.output(f"sel[{3 * p + 1}]", gate(
            f"eco_sel_p{p}", "AO22x1", "Y", A1=pin(TAKE_BARRIER[p]), A2=head[p, p],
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
