#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from broach_ref import (ADD, AND, BARRIERS, BLT, FULL, PROGRAM_LINES, Machine, ModelError, OR, SEQ,
                        SHL, SHR, SLT, SLTU, SRA, SUB, WORDS, XOR, Assembler, decode, error_bits,
                        operands, write_hex)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
REGION = 2048
ALL_WARPS = 0xFFFF
VIRUS_WATCHDOG = 49_999


def region(k):
    return REGION * k


def memory_pattern(salt):
    words = []
    for address in range(WORDS):
        value = (address * 0x9E3779B1 + salt * 0x7F4A7C15) & 0xFFFFFFFF
        value ^= value >> 15
        value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
        value ^= value >> 12
        words.append(value)
    return words


class Case:
    def __init__(self, name, program, launch, members=None, launch_pc=0, salt=1,
                 watchdog=None, coverage=None, limits=None, errors=0):
        self.name = name
        self.program = program.words()

        # the image holds PCs base to base + 4095, and a prefetch may reach two past the last op
        self.base = min(program.code)
        if max(program.code) + 2 >= self.base + PROGRAM_LINES:
            raise ModelError("case %s: ops from %x to %x leave no room for a prefetch in one image"
                             % (name, self.base, max(program.code)))
        self.memory = memory_pattern(salt)
        self.launch = launch
        self.launch_pc = launch_pc
        self.members = members or [0] * BARRIERS
        self.watchdog = watchdog
        self.coverage = coverage or {}
        self.limits = limits or {}
        self.errors = errors

    def machine(self):
        return Machine(self.program, self.memory, self.launch_pc, self.launch, self.members, self.base)


def estimate_cycles(machine):
    # one quarter a slice and cycle, plus the slowest warp's chain of branch and memory latencies
    busiest_slice = max(machine.quarters)
    slowest_warp = max(warp.quarters + 30 * warp.control_ops + 40 * warp.memory_ops
                       for warp in machine.warps)
    return busiest_slice + slowest_warp


def run(case):
    machine = case.machine().run("round")
    other = case.machine().run("random", seed=7)
    faults = list(machine.problems) + list(other.problems)
    if machine.memory != other.memory:
        faults.append("final memory depends on the warp interleaving")
    if machine.count != other.count:
        faults.append("warp instruction count depends on the warp interleaving")
    if error_bits(machine) != case.errors:
        faults.append("error flags %02x, %02x wanted" % (error_bits(machine), case.errors))
    for event, least in case.coverage.items():
        if machine.events[event] < least:
            faults.append("event %s seen %d times, %d wanted" % (event, machine.events[event], least))
    for event, most in case.limits.items():
        if machine.events[event] > most:
            faults.append("event %s seen %d times, at most %d wanted" % (event, machine.events[event], most))
    if faults:
        raise ModelError("case %s: %s" % (case.name, "; ".join(faults[:10])))
    return machine


def write_case(case, machine):
    folder = os.path.join(CASE_FOLDER, case.name)
    os.makedirs(folder, exist_ok=True)
    watchdog = case.watchdog or 3 * estimate_cycles(machine) + 2000
    config = [case.launch_pc, case.launch]
    for mask in case.members:
        config += [mask & FULL, mask >> 32 & FULL]
    config += [watchdog, machine.count, case.base, case.errors]
    write_hex(os.path.join(folder, "program.hex"), case.program, 14)
    write_hex(os.path.join(folder, "memory.hex"), case.memory, 8)
    write_hex(os.path.join(folder, "expect.hex"), machine.memory, 8)
    write_hex(os.path.join(folder, "config.hex"), config, 8)
    return watchdog


# mixed workload

def mixed_case(iterations=6, name="mixed"):
    # registers by bank residue: every op's sources fall in different residues
    tid, load_a, count, shifted, xor_constant = 0, 4, 8, 12, 16
    math_1, limit, store_address, less, difference = 1, 5, 9, 13, 17
    address_a, load_b, high, math_2, math_4 = 2, 6, 10, 14, 18
    address_b, eleven, math_3, mask, one, equal = 3, 7, 11, 15, 19, 23

    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(limit, iterations)
    p.movi(mask, 0x7FFF)
    p.movi(eleven, 11)
    p.movi(count, 0)
    p.movi(high, 0x8000)
    p.alu(OR, high, high, tid)
    p.movi(xor_constant, 0x1555)
    p.addi(address_a, tid, 0x100)
    p.addi(address_b, tid, 0x2000)
    p.addi(math_4, tid, 7)
    p.movi(less, 1)
    p.movi(equal, 0)
    p.addi(load_b, tid, 5)
    p.addi(difference, tid, 9)
    p.addi(math_3, tid, 11)

    # loads stay below 0x8000 and stores above, so no warp reads a word that another writes
    p.label("loop")
    p.ld(load_a, address_a)
    p.alu(ADD, count, count, one)
    p.math(1, math_1, math_4, less, equal)
    p.alu(SEQ, equal, load_b, difference)
    p.ld(load_b, address_b)
    p.alu(SHL, shifted, count, eleven)
    p.math(1, math_2, load_a, math_1, math_3)
    p.alu(AND, address_a, math_1, mask)
    p.alu(SLT, less, math_1, load_b)
    p.math(1, math_3, load_b, math_1, shifted)
    p.alu(OR, store_address, shifted, high)
    p.alu(SUB, difference, load_a, math_4)
    p.alu(XOR, address_b, address_a, xor_constant)
    p.math(1, math_4, math_3, math_2, less)
    p.st(store_address, math_3)
    p.blt(count, limit, "loop")
    p.exit()
    return Case(name, p, ALL_WARPS, salt=2,
                coverage={"load": 64 * 2 * iterations})


def check_mixed_distances(program):
    # every source of a loop op was written at least four ops earlier, in another bank
    end = max(pc for pc, word in enumerate(program) if decode(word)[0] == BLT)
    start = decode(program[end])[5]
    body = [decode(word) for word in program[start:end + 1]]
    if len(body) != 16:
        raise ModelError("mixed loop has %d ops" % len(body))
    writer = {}
    for k, (opcode, dst, a, b, c, imm) in enumerate(body):
        if operands(opcode)[1]:
            writer[dst] = k
    for k, (opcode, dst, a, b, c, imm) in enumerate(body):
        fields = {"a": a, "b": b, "c": c}
        registers = [fields[name] for name in operands(opcode)[0]]
        if len({r & 3 for r in registers}) != len(registers):
            raise ModelError("mixed op %d reads two registers of one bank" % k)
        for register in registers:
            distance = (k - writer.get(register, k)) % 16 or 16
            if distance < 4:
                raise ModelError("mixed op %d reads r%d %d ops after its write" % (k, register, distance))


# divergence and reconvergence

def divergence_case():
    tid, lane, one, cond, two, three, four, five = 0, 1, 2, 3, 23, 6, 4, 5
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(31, 31)
    p.alu(AND, lane, tid, 31)
    p.movi(two, 2)
    p.movi(three, 3)
    p.movi(four, 4)
    p.movi(five, 5)
    p.movi(12, 7)

    # if-else whose join parks the first group, then a visible write
    p.movi(11, 100)
    p.bset(1)
    p.alu(AND, cond, lane, four)
    p.bnz(cond, "if_else")
    p.alu(ADD, 10, lane, 12)
    p.alu(XOR, 13, 10, tid)
    p.bnz(one, "if_join")
    p.label("if_else")
    p.alu(SUB, 10, lane, 12)
    p.alu(XOR, 13, 10, lane)
    p.label("if_join")
    p.bwait(1)
    p.addi(11, 11, 1)
    p.addi(14, tid, region(1))
    p.st(14, 10)
    p.addi(14, tid, region(2))
    p.st(14, 11)
    p.addi(14, tid, region(3))
    p.st(14, 13)

    # nested if-else, the condition differs from warp to warp
    p.bset(2)
    p.alu(SHR, cond, tid, five)
    p.alu(XOR, cond, cond, lane)
    p.alu(AND, cond, cond, one)
    p.movi(8, 0x18)
    p.bnz(cond, "outer_else")
    p.bset(3)
    p.alu(AND, 7, lane, 8)
    p.bnz(7, "inner_else")
    p.math(1, 20, lane, lane, tid)
    p.bnz(one, "inner_join")
    p.label("inner_else")
    p.math(7, 20, lane, tid, 12)
    p.label("inner_join")
    p.bwait(3)
    p.addi(20, 20, 5)
    p.bnz(one, "outer_join")
    p.label("outer_else")
    p.math(3, 20, lane, 12, 12)
    p.addi(20, 20, 1000)
    p.label("outer_join")
    p.bwait(2)
    p.addi(14, tid, region(4))
    p.st(14, 20)

    # divergent loop with a set and wait pair in its body, each thread 1 to 4 trips
    p.bset(7)
    p.movi(21, 0)
    p.movi(22, 0)
    p.alu(SHR, 24, tid, two)
    p.alu(XOR, 24, 24, tid)
    p.alu(AND, 24, 24, three)
    p.addi(24, 24, 1)
    p.label("loop")
    p.bset(6)
    p.alu(ADD, cond, 21, lane)
    p.alu(AND, cond, cond, one)
    p.bnz(cond, "loop_else")
    p.alu(ADD, 22, 22, 21)
    p.addi(22, 22, 3)
    p.bnz(one, "loop_join")
    p.label("loop_else")
    p.alu(XOR, 22, 22, lane)
    p.math(1, 22, 22, three, lane)
    p.label("loop_join")
    p.bwait(6)
    p.addi(21, 21, 1)
    p.blt(21, 24, "loop")
    p.bwait(7)
    p.addi(14, tid, region(5))
    p.st(14, 22)
    p.addi(14, tid, region(6))
    p.st(14, 21)

    # a parked group at 0x308 below runnable threads at 0x800
    p.bset(4)
    p.alu(AND, cond, lane, one)
    p.movi(27, 50)
    p.bnz(cond, "far")
    p.addi(27, 27, 1)
    p.bnz(one, "near_wait")
    p.org(0x307)
    p.label("near_wait")
    p.bwait(4)
    p.addi(14, tid, region(7))
    p.st(14, 27)

    # wait by threads that do not take part in the barrier
    p.alu(SHR, cond, lane, four)
    p.movi(13, 0)
    p.bset(5)
    p.bnz(cond, "upper_half")
    p.bset(9)
    p.bnz(one, "upper_half")
    p.label("upper_half")
    p.alu(SHR, cond, lane, three)
    p.alu(SEQ, cond, cond, one)
    p.bnz(cond, "second_quarter")
    p.bwait(9)
    p.addi(13, 13, 1)
    p.bnz(one, "nonparticipant_join")
    p.label("second_quarter")
    p.addi(13, 13, 10)
    p.bwait(9)
    p.label("nonparticipant_join")
    p.bwait(5)
    p.addi(14, tid, region(8))
    p.st(14, 13)

    # early exit inside a convergence region, scheduled last
    p.bset(8)
    p.alu(SHR, cond, lane, three)
    p.alu(SEQ, cond, cond, three)
    p.bnz(cond, "leave")
    p.addi(30, tid, 9)
    p.bwait(8)
    p.addi(14, tid, region(9))
    p.st(14, 30)
    p.exit()
    p.label("leave")
    p.addi(14, tid, region(10))
    p.st(14, lane)
    p.exit()

    p.org(0x800)
    p.label("far")
    p.addi(27, 27, 2)
    p.alu(XOR, 27, 27, lane)
    p.bnz(one, "near_wait")

    return Case("divergence", p, 0xFF96, salt=3, coverage={
        "divergent_branch": 8, "wait_parks_group": 8, "parked_below_group": 1,
        "wait_by_nonparticipant": 1, "exit_recheck_release": 1, "barrier_reuse": 1,
        "partial_exit": 1})


# power virus

def virus_case(branches=200):
    # a straight run of JLT ops that are never taken: a link is written four or more ops
    # before it is compared, so the newer link is the larger and every thread falls through
    pool = list(range(8, 32))
    negative = [4, 5, 6, 7]
    p = Assembler()
    p.tid(0)
    p.movi(1, 0)
    p.alu(SUB, 4, 1, 0)
    p.addi(5, 4, -1)
    p.addi(6, 4, -2)
    p.addi(7, 4, -3)
    for index, register in enumerate(pool):
        p.addi(register, 1, index - 1000)

    for k in range(branches):
        size = len(pool)
        second = pool[(k - 10) % size]
        if k >= 10 and k % 3 == 0:
            second = negative[(k + 2) % 4]
        p.jlt(pool[k % size], pool[(k - 5) % size], second, pool[(k - 7) % size])

    for index, register in enumerate(pool):
        address = 1 + index % 3
        if address == register & 3:
            address = 1 + (index + 1) % 3
        p.addi(address, 0, region(1 + index))
        p.st(address, register)
    p.exit()
    return Case("virus", p, ALL_WARPS, salt=4, watchdog=VIRUS_WATCHDOG,
                limits={"divergent_branch": 0, "sources_share_bank": 0})


# thread-block barriers

def barriers_case():
    tid, lane, warp_number, one, four, five = 0, 1, 2, 3, 4, 5
    cond, value, address, partner, loaded = 6, 7, 8, 9, 10
    constant, mask = 12, 13
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(four, 4)
    p.movi(five, 5)
    p.movi(mask, 31)
    p.alu(AND, lane, tid, mask)
    p.alu(SHR, warp_number, tid, five)

    # warp 3 of block A leaves before any barrier
    p.movi(constant, 3)
    p.alu(SEQ, cond, warp_number, constant)
    p.bnz(cond, "leave")

    # phase 1: in even warps lanes 0 to 3 of every eight store and park while lanes 4 to 7 are
    # still working, in odd warps the other way round
    p.movi(constant, 2)
    p.alu(SHR, cond, lane, constant)
    p.alu(XOR, cond, cond, warp_number)
    p.alu(AND, cond, cond, one)
    p.bnz(cond, "lagging")
    p.math(1, value, tid, tid, one)
    p.addi(address, tid, region(1))
    p.st(address, value)
    p.bsync(2)
    p.bnz(one, "phase_2")
    p.label("lagging")
    p.addi(address, tid, 3 * 64)
    p.alu(AND, address, address, mask)
    p.ld(loaded, address)
    p.math(5, value, loaded, tid, one)
    p.math(1, value, tid, tid, one)
    p.addi(address, tid, region(1))
    p.st(address, value)
    p.bsync(2)

    # phase 2: read another slice's phase 1 data
    p.label("phase_2")
    p.movi(mask, 2047)
    p.addi(partner, tid, 37 * 32 + 5)
    p.alu(AND, partner, partner, mask)
    p.addi(partner, partner, region(1))
    p.ld(loaded, partner)
    p.alu(XOR, loaded, loaded, tid)
    p.addi(address, tid, region(2))
    p.st(address, loaded)

    # blocks of four warps: slice 0 warps 0 to 3 on barrier 0, slice 4 warps 4 to 7 on barrier 1
    p.movi(constant, 3)
    p.alu(SLT, cond, warp_number, constant)
    p.bnz(cond, "block_a")
    p.movi(constant, 36)
    p.alu(SUB, cond, warp_number, constant)
    p.movi(constant, 4)
    p.alu(SLTU, cond, cond, constant)
    p.bnz(cond, "block_b")
    p.bnz(one, "phase_3")

    p.label("block_a")
    p.math(1, value, lane, tid, warp_number)
    p.addi(address, tid, region(3))
    p.st(address, value)
    p.bsync(0)
    p.movi(mask, 127)
    p.addi(partner, tid, 32)
    p.alu(AND, partner, partner, mask)
    p.addi(partner, partner, region(3))
    p.ld(loaded, partner)
    p.addi(address, tid, region(4))
    p.st(address, loaded)
    p.bnz(one, "phase_3")

    # the upper half of slice 4 warp 5 exits before its block's barrier
    p.label("block_b")
    p.movi(constant, 37)
    p.alu(SEQ, cond, warp_number, constant)
    p.alu(SHR, partner, lane, four)
    p.alu(AND, cond, cond, partner)
    p.bnz(cond, "leave")
    p.math(7, value, lane, tid, warp_number)
    p.addi(address, tid, region(5))
    p.st(address, value)
    p.bsync(1)
    p.movi(mask, 127)
    p.addi(partner, tid, 32 - 36 * 32)
    p.alu(AND, partner, partner, mask)
    p.addi(partner, partner, region(5) + 36 * 32)
    p.ld(loaded, partner)
    p.addi(address, tid, region(6))
    p.st(address, loaded)

    # phase 3: second use of the 64-warp barrier
    p.label("phase_3")
    p.bsync(2)
    p.movi(mask, 2047)
    p.addi(partner, tid, 11 * 32 + 3)
    p.alu(AND, partner, partner, mask)
    p.addi(partner, partner, region(2))
    p.ld(loaded, partner)
    p.addi(address, tid, region(7))
    p.st(address, loaded)

    # phase 4: warp w of every slice on barrier 3 + w, three rounds, so that arrivals and
    # releases of different barriers meet in one cycle
    zero, double, target, link, scratch = 16, 14, 15, 17, 18
    p.movi(constant, 7)
    p.alu(AND, cond, warp_number, constant)
    p.alu(ADD, double, cond, cond)
    p.addi(target, double, "sync_table")
    p.movi(zero, 0)
    p.movi(mask, 2047)
    for round_number in range(3):
        p.math(1, value, tid, tid, cond)
        p.addi(value, value, round_number)
        p.addi(address, tid, region(8 + round_number))
        p.st(address, value)
        p.jlt(link, zero, one, target)
        p.addi(partner, tid, 8 * 32)
        p.alu(AND, partner, partner, mask)
        p.addi(partner, partner, region(8 + round_number))
        p.ld(loaded, partner)
        p.addi(address, tid, region(12 + round_number))
        p.st(address, loaded)
    p.label("leave")
    p.exit()

    # one BSYNC per warp number, each followed by a return to the link
    p.label("sync_table")
    for warp in range(8):
        p.bsync(3 + warp)
        p.jlt(scratch, zero, one, link)

    members = [0] * BARRIERS
    members[0] = 0xF
    members[1] = 0xF0 << 32
    members[2] = (1 << 64) - 1
    for warp in range(8):
        members[3 + warp] = sum(1 << (8 * s + warp) for s in range(8))
    return Case("barriers", p, ALL_WARPS, members=members, salt=5, coverage={
        "block_wait_partial_group": 64, "block_release_0": 1, "block_release_1": 1,
        "block_release_2": 2, "block_release_with_done_member": 6, "partial_exit": 1,
        **{"block_release_%d" % (3 + warp): 3 for warp in range(8)}})


# one lane of a warp lagging alone behind the rest of the warp at a thread-block barrier

LONE_BLOCK = 11


def lone_lane_case(rounds=2):
    # barrier b has warp b mod 8 of slices 0 to 3 as members for b below 8, and of slices 4 to 7
    # above. In round r, lane b + 16r of each member lags while the rest of its warp waits at the
    # barrier and then reads the word that the lagging lane stored before it came there.
    tid, lane, one, zero, barrier, lone, flag = 0, 1, 2, 3, 4, 5, 6
    lone_address, store_address, target, link, count = 7, 8, 9, 10, 11
    loaded, lagged, scratch, half = 12, 13, 14, 15
    round_base, mask, trips, solo = 16, 17, 18, 19
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(zero, 0)
    p.movi(mask, 31)
    p.alu(AND, lane, tid, mask)
    p.movi(scratch, 5)
    p.alu(SHR, barrier, tid, scratch)
    p.addi(solo, barrier, 3)
    p.alu(AND, solo, solo, mask)
    p.movi(scratch, 2)
    p.alu(SHR, half, barrier, scratch)
    p.movi(scratch, 8)
    p.alu(AND, half, half, scratch)
    p.movi(scratch, 7)
    p.alu(AND, barrier, barrier, scratch)
    p.alu(OR, barrier, barrier, half)
    p.alu(ADD, lone, barrier, zero)
    p.movi(count, 0)
    p.movi(trips, rounds)
    p.alu(SUB, round_base, tid, lane)
    p.addi(round_base, round_base, region(1))
    p.addi(store_address, tid, region(1 + rounds))
    p.movi(scratch, LONE_BLOCK)
    p.math(0, target, barrier, scratch, zero)
    p.addi(target, target, "lone_block_0")

    p.label("round")
    p.bset(1)
    p.alu(SEQ, flag, lane, lone)
    p.alu(ADD, lone_address, round_base, lone)
    p.jlt(link, zero, one, target)
    p.label("join")
    p.bwait(1)
    p.addi(lone, lone, 16)
    p.addi(round_base, round_base, region(1))
    p.addi(store_address, store_address, region(1))
    p.addi(count, count, 1)
    p.blt(count, trips, "round")

    # every lane exits but lane (n + 3) mod 32 of warp n = 8 x slice + warp, which then meets the
    # barrier alone
    p.alu(SEQ, flag, lane, solo)
    p.bnz(flag, "solo")
    p.exit()

    # one block of LONE_BLOCK ops per barrier. The lagging lane stores last, above the others'
    # PCs, and passes a control op on the way, where an early release would let the others run
    # first and read the word before it is stored.
    for block in range(BARRIERS):
        p.label("lone_block_%d" % block)
        start = p.pc
        p.bnz(flag, "lone_lane_%d" % block)
        p.bsync(block)
        p.ld(loaded, lone_address)
        p.st(store_address, loaded)
        p.bnz(one, "join")
        p.label("lone_lane_%d" % block)
        p.ld(lagged, tid)
        p.math(1, lagged, lagged, tid, one)
        p.bnz(one, "lone_store_%d" % block)
        p.label("lone_store_%d" % block)
        p.st(lone_address, lagged)
        p.bsync(block)
        p.bnz(one, "join")
        if p.pc - start != LONE_BLOCK:
            raise ModelError("lone-lane block of %d ops" % (p.pc - start))

    p.label("solo")
    p.addi(target, barrier, "solo_table")
    p.alu(ADD, target, target, barrier)
    p.jlt(link, zero, one, target)
    p.addi(lone_address, tid, region(1 + 2 * rounds))
    p.st(lone_address, round_base)
    p.exit()

    p.label("solo_table")
    for block in range(BARRIERS):
        p.bsync(block)
        p.jlt(scratch, zero, one, link)

    members = [sum(1 << (8 * s + b % 8) for s in range(4 * (b // 8), 4 * (b // 8) + 4))
               for b in range(BARRIERS)]
    return Case("lone_lane", p, ALL_WARPS, members=members, salt=11, coverage={
        "block_wait_lone_lane": rounds * 64,
        **{"block_release_%d" % b: rounds + 1 for b in range(BARRIERS)}})


# a chain of dependent MATH ops in every warp, for HOLD while each warp's head waits for a result

def math_chain_case(length=40):
    tid, multiplier, address = 0, 1, 2
    p = Assembler()
    p.tid(tid)
    p.movi(multiplier, RANDOM_MULTIPLIER)
    p.math(1, 3, tid, multiplier, tid)
    previous = 3
    for k in range(length):
        register = 7 - previous
        p.math(CHAIN_FUNCTIONS[k % len(CHAIN_FUNCTIONS)], register, previous, multiplier, tid)
        previous = register
    p.addi(address, tid, region(1))
    p.st(address, previous)
    p.exit()
    return Case("math_chain", p, ALL_WARPS, salt=13)


# a BSET over parked threads, which the slice reports in ERROR

ERROR_BLOCK = 6


def bset_error_case():
    # in slice s only warp (s + 6) mod 8 runs, on convergence barrier 15 - s, so that the slice's
    # bit names one warp and one barrier, and every warp number takes a turn
    tid, lane, one, cond, scratch, warp, chosen, target, slice_number = 0, 1, 2, 3, 4, 5, 6, 7, 8
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(scratch, 31)
    p.alu(AND, lane, tid, scratch)
    p.movi(scratch, 5)
    p.alu(SHR, warp, tid, scratch)
    p.movi(scratch, 3)
    p.alu(SHR, slice_number, warp, scratch)
    p.addi(chosen, slice_number, 6)
    p.alu(XOR, chosen, chosen, warp)
    p.movi(scratch, 7)
    p.alu(AND, chosen, chosen, scratch)
    p.bnz(chosen, "idle")
    p.movi(scratch, ERROR_BLOCK)
    p.math(0, target, slice_number, scratch, chosen)
    p.addi(target, target, "error_block_0")
    p.movi(scratch, 4)
    p.alu(SHR, cond, lane, scratch)
    p.jlt(scratch, chosen, one, target)
    p.label("idle")
    p.exit()

    # lanes 0 to 15 park at the barrier, and lanes 16 to 31 then set it again
    for s in range(8):
        p.label("error_block_%d" % s)
        start = p.pc
        p.bset(15 - s)
        p.bnz(cond, "upper_%d" % s)
        p.bwait(15 - s)
        p.exit()
        p.label("upper_%d" % s)
        p.bset(15 - s)
        p.exit()
        if p.pc - start != ERROR_BLOCK:
            raise ModelError("error block of %d ops" % (p.pc - start))
    return Case("bset_error", p, ALL_WARPS, salt=12, errors=0xFF)


# bank conflicts and partial writes

PARTIAL_MASKS = [0x0F0F0F0F, 0xF0F0F0F0, 0x55555555, 0x00000020, 0x0000FF00, 0x7FFFFFFF,
                 0x12345678, 0xFFFFFFFF, 0x00000000, 0x81818181, 0x000F0000, 0xC3C3C3C3]
MASK_TABLE = region(31)
PRESSURE_OPS = 16


def pressure_case():
    # lanes 3, 7, 11 and so on sit out, so every half row is mixed and every write a
    # read-modify-write. Op j writes r(3 + j mod 12) and reads the three registers of the other
    # banks written nine to eleven ops before, so the banks, not the scoreboard, set the pace,
    # and the oldest of them is the one that op j + 1 writes. Loads and MATH results land in the
    # same write queues.
    tid, lane, one = 0, 1, 2
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(17, 31)
    p.alu(AND, lane, tid, 17)
    for register in range(3, 15):
        p.addi(register, tid, 7 * register + 1)
    p.movi(17, 3)
    p.alu(AND, 18, lane, 17)
    p.alu(SEQ, 18, 18, 17)
    p.movi(19, 2047)
    p.alu(AND, 15, 7, 19)
    p.alu(AND, 16, 8, 19)
    p.bset(2)
    p.bnz(18, "join")
    for j in range(PRESSURE_OPS):
        dst, a, b, c = (3 + (j - k) % 12 for k in (0, 9, 10, 11))
        if j % 8 == 3:
            p.ld(dst, 15 + (j // 8) % 2)
        elif j % 8 == 7:
            p.math(5, dst, a, b, c)
        else:
            p.sel(dst, a, b, c)
    p.label("join")
    p.bwait(2)
    p.math(5, 20, 3, 4, 5)
    for register in range(6, 15, 2):
        p.math(5, 20, 20, register, register + 1)
    p.addi(21, tid, region(1))
    p.st(21, 20)
    p.exit()
    return Case("pressure", p, 0xFFF0, salt=14, coverage={
        "write_half_mixed": 32 * 8 * PRESSURE_OPS, "write_after_read_next_op": 32 * (PRESSURE_OPS - 2)})


def banks_case():
    tid, lane, one = 0, 1, 2
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(3, 31)
    p.alu(AND, lane, tid, 3)
    for register in range(3, 32):
        p.addi(register, tid, 7 * register + 1)

    # three sources in one bank, every residue in turn
    for j in range(24):
        residue = j % 4
        sources = [residue + 4 * ((j + k) % 7 + 1) for k in range(3)]
        dst = (residue + 1) % 4 + 4 * ((j * 3) % 7 + 1)
        kind = j % 3
        if kind == 0:
            p.math(1, dst, *sources)
        elif kind == 1:
            p.sel(dst, *sources)
        else:
            p.math(7, dst, *sources)
    for k, register in enumerate((4, 5, 6, 7)):
        p.alu(XOR, register, register, register + 8)
        p.alu(ADD, register, register, register + 16)
        p.alu(XOR, register, register, register + 24)
    for k, register in enumerate((4, 5, 6, 7)):
        p.addi(8, tid, region(1 + k))
        p.st(8, register)

    # a burst of eight loads, then a read of r9 followed at once by its overwrite
    p.movi(8, 2047)
    p.alu(AND, 16, 24, 8)
    p.alu(AND, 17, 25, 8)
    p.alu(AND, 18, 26, 8)
    p.alu(AND, 19, 27, 8)
    for k in range(8):
        p.ld(20 + k, 16 + k % 4)
    p.ld(9, 16)
    p.math(1, 12, 13, 14, 9)
    p.alu(ADD, 9, 15, 10)
    for k in range(4):
        p.alu(XOR, 20 + k, 20 + k, 24 + k)
    p.alu(ADD, 20, 20, 12)
    p.alu(ADD, 21, 21, 9)
    for k in range(4):
        p.addi(8, tid, region(5 + k))
        p.st(8, 20 + k)

    # partial writes under masks read from a table, one mask a trip
    p.movi(25, 0)
    p.movi(26, len(PARTIAL_MASKS))
    p.movi(16, 0)
    p.label("pattern")
    p.addi(27, 25, MASK_TABLE)
    p.ld(28, 27)
    p.alu(SHR, 29, 28, lane)
    p.alu(AND, 29, 29, one)
    p.bset(1)
    p.bnz(29, "masked_off")
    p.alu(ADD, 20, 20, 28)
    p.math(1, 21, 21, 11, lane)
    p.alu(ADD, 30, tid, 25)
    p.alu(AND, 30, 30, 3)
    p.ld(22, 30)
    p.alu(XOR, 23, 23, 22)
    p.sel(24, 22, 24, 28)
    p.addi(16, 16, 1)
    p.label("masked_off")
    p.bwait(1)
    p.addi(25, 25, 1)
    p.blt(25, 26, "pattern")
    for k, register in enumerate((16, 20, 21, 22, 23, 24)):
        p.addi(8, tid, region(9 + k))
        p.st(8, register)

    p.exit()

    case = Case("banks", p, 0xFF0F, salt=6, coverage={
        "sources_share_bank": 24 * 32, "write_half_mixed": 100, "write_half_empty": 100,
        "write_quarter_skipped": 10, "write_after_read_next_op": 32})
    for k, active in enumerate(PARTIAL_MASKS):
        case.memory[MASK_TABLE + k] = ~active & FULL
    return case


# loads with close dependent reads and writes

def loads_case(iterations=4):
    tid, lane, one, mask = 0, 1, 2, 3
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(mask, 31)
    p.alu(AND, lane, tid, mask)
    p.movi(mask, 0x1FFF)
    for register in (5, 7, 9, 11, 15, 16, 17, 24):
        p.addi(register, tid, 13 * register + 3)
    p.movi(25, 0)
    p.movi(26, iterations)
    p.movi(27, 3)
    p.movi(31, 11)
    p.addi(20, tid, 100)
    p.addi(21, tid, 2200)
    p.addi(22, tid, 4400)
    p.addi(23, tid, 6600)

    p.label("loop")
    p.ld(4, 20)
    p.alu(ADD, 6, 4, 7)
    p.ld(8, 21)
    p.addi(8, 9, 5)
    p.ld(10, 22)
    p.ld(10, 23)
    p.alu(AND, 13, 10, mask)
    p.ld(14, 13)
    p.ld(9, 20)
    p.math(1, 12, 11, 15, 9)
    p.alu(ADD, 9, 16, 17)

    # partial loads under a divergent mask, joined before the store
    p.bset(1)
    p.alu(ADD, 18, lane, 25)
    p.alu(AND, 18, 18, 27)
    p.bnz(18, "skip")
    p.ld(19, 21)
    p.alu(XOR, 24, 24, 19)
    p.ld(24, 22)
    p.label("skip")
    p.bwait(1)

    p.alu(XOR, 28, 24, 6)
    p.alu(ADD, 28, 28, 8)
    p.alu(XOR, 28, 28, 10)
    p.alu(ADD, 28, 28, 14)
    p.alu(XOR, 28, 28, 12)
    p.alu(ADD, 28, 28, 9)
    p.alu(SHL, 29, 25, 31)
    p.addi(29, 29, region(8))
    p.alu(ADD, 29, 29, tid)
    p.st(29, 28)
    p.alu(ADD, 30, 25, one)
    p.alu(ADD, 20, 20, 4)
    p.alu(AND, 20, 20, mask)
    p.alu(ADD, 21, 21, 30)
    p.alu(AND, 21, 21, mask)
    p.addi(25, 25, 1)
    p.blt(25, 26, "loop")
    p.exit()
    return Case("loads", p, ALL_WARPS, salt=7, coverage={
        "load_then_close_read": 64 * iterations * 3, "load_then_close_write": 64 * iterations * 2,
        "write_after_read_next_op": 64 * iterations})


# exit recheck against a stale scan

# the bench launches warps again while the recheck of the exit at this PC runs
EXIT_RECHECK_LAUNCH_PC = 30


def exit_recheck_case():
    tid, lane, one, cond, counter, three, four = 0, 1, 2, 3, 5, 6, 4
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(three, 3)
    p.movi(four, 4)
    p.movi(counter, 31)
    p.alu(AND, lane, tid, counter)
    p.movi(counter, 0)
    for barrier in range(15):
        p.bset(barrier)
    p.alu(SHR, cond, lane, four)
    p.bnz(cond, "increment")
    p.bset(15)
    p.alu(SHR, cond, lane, three)
    p.bnz(cond, "leave")
    p.bwait(15)
    p.bnz(one, "join")

    p.org(EXIT_RECHECK_LAUNCH_PC)
    p.label("leave")
    p.exit()

    # the increment sits at pc 100 with no control op until the join
    p.org(100)
    p.label("increment")
    p.addi(counter, counter, 1)
    p.alu(XOR, 7, tid, lane)
    p.alu(ADD, 8, 7, one)
    p.alu(XOR, 9, 8, tid)
    p.bnz(one, "join")

    p.org(150)
    p.label("join")
    p.bwait(0)
    p.addi(10, tid, region(1))
    p.st(10, counter)

    # lanes 0 to 7 exit first, with barriers 1 to 14 still set and lanes 16 to 31 still to run,
    # so that the recheck releases nothing and ends after the exit's rows are folded
    p.alu(SHR, cond, lane, four)
    p.bnz(cond, "last_exit")
    p.bnz(one, "first_exit")
    p.org(200)
    p.label("first_exit")
    p.exit()
    p.org(250)
    p.label("last_exit")
    p.exit()
    return Case("exit_recheck", p, 0xFF25, salt=8, coverage={"exit_recheck_release": 24, "partial_exit": 48})


# random operands, a long-latency chain through every register, and close hazards

RANDOM_MULTIPLIER = 0x1E3779B1
CHAIN_FUNCTIONS = [1, 7, 1, 5, 1, 6, 1, 4]
CHAIN_PASSES = 4


def alu_case(spins=5):
    tid, lane, one = 0, 1, 2
    multiplier, counter, trips, cond, accumulator = 30, 3, 4, 5, 31
    p = Assembler()
    p.tid(tid)
    p.movi(one, 1)
    p.movi(6, 31)
    p.alu(AND, lane, tid, 6)
    p.alu(AND, cond, lane, one)
    p.movi(counter, 0)
    p.movi(trips, spins)
    p.movi(8, 3)
    p.alu(SHR, 7, lane, 8)
    p.bnz(7, "main")

    # quarter 0 alone spins on branches and barrier steps, with nothing sent to the math pipe,
    # so that a warp can be launched again here without results in flight
    p.label("spin")
    p.bset(3)
    p.bnz(cond, "spin_odd")
    p.alu(ADD, 9, counter, lane)
    p.bnz(one, "spin_join")
    p.label("spin_odd")
    p.alu(XOR, 9, counter, lane)
    p.label("spin_join")
    p.bwait(3)
    p.addi(counter, counter, 1)
    p.blt(counter, trips, "spin")

    # every register written by the math pipe and read by the next op, in all four quarters
    p.label("main")
    p.movi(10, 31)
    p.alu(AND, lane, tid, 10)
    p.movi(multiplier, RANDOM_MULTIPLIER)
    # four passes, so that with the math-pipe model's rotating lag every quarter row of every
    # register lands last once before the next op reads it
    p.math(1, 3, tid, multiplier, tid)
    chain = list(range(4, 30)) + [31, multiplier, lane, one, tid]
    previous, older = 3, tid
    for pass_number in range(CHAIN_PASSES):
        if pass_number > 0:
            p.movi(multiplier, RANDOM_MULTIPLIER)
        for k, register in enumerate(chain if pass_number == 0 else [3] + chain):
            p.math(CHAIN_FUNCTIONS[k % len(CHAIN_FUNCTIONS)], register, previous, multiplier, older)
            previous, older = register, previous
    p.tid(lane)
    p.addi(lane, lane, region(1))
    p.st(lane, tid)
    p.tid(tid)
    p.movi(one, 1)
    p.movi(10, 31)
    p.alu(AND, lane, tid, 10)
    p.movi(multiplier, RANDOM_MULTIPLIER)

    # one quarter of each warp, quarter = warp mod 4, works on the random values
    p.movi(10, 3)
    p.alu(SHR, cond, lane, 10)
    p.movi(10, 5)
    p.alu(SHR, 11, tid, 10)
    p.movi(10, 3)
    p.alu(AND, 11, 11, 10)
    p.alu(XOR, cond, cond, 11)
    p.bset(5)
    p.bnz(cond, "quarter_join")

    x, y, z = 3, 4, 5

    # every result is folded in at once, as a*k + result with k odd, so no bit of it is lost
    def fold(register):
        p.math(1, accumulator, accumulator, multiplier, register)

    def result(opcode, dst, a, b):
        p.alu(opcode, dst, a, b)
        fold(dst)

    for opcode in (ADD, SUB, AND, OR, XOR, SHL, SHR, SRA, SLT, SLTU, SEQ):
        result(opcode, 6, x, y)
    for opcode in (ADD, SUB, SLT, SLTU):
        result(opcode, 7, y, z)
    result(SLTU, 8, x, x)
    result(SLT, 8, y, y)
    result(SEQ, 8, z, z)
    p.alu(XOR, 9, x, lane)
    result(SLTU, 8, x, 9)
    result(SLTU, 8, 9, x)
    result(SLT, 8, x, 9)
    p.sel(6, x, y, z)
    fold(6)
    p.sel(6, x, y, lane)
    fold(6)
    p.addi(6, x, -123457)
    fold(6)

    # carries across every bit
    p.movi(9, -1)
    result(ADD, 6, 9, one)
    result(SLTU, 6, 9, one)
    result(SLTU, 6, one, 9)
    p.movi(12, 0)
    result(SUB, 13, 12, x)
    result(ADD, 6, x, 13)
    result(SLTU, 6, 13, x)
    p.alu(XOR, 14, x, 9)
    result(ADD, 6, x, 14)
    result(SUB, 6, x, 14)
    p.movi(15, 0x7FFF)
    p.movi(16, 16)
    p.alu(SHL, 15, 15, 16)
    p.addi(15, 15, 0x8000)
    p.movi(17, 0x8000)
    result(ADD, 6, 15, 17)
    result(SLT, 6, 15, 17)
    result(SLTU, 6, 17, 15)
    result(SUB, 6, 17, 15)

    # a long-latency write followed at once by a write or a read of the same register
    p.math(0, 18, x, y, z)
    p.addi(18, z, 99)
    fold(18)
    p.math(1, 19, x, y, z)
    result(ADD, 20, 19, x)
    p.movi(21, 2047)
    p.alu(AND, 21, x, 21)
    p.addi(21, 21, region(20))
    p.ld(22, 21)
    p.addi(22, y, 5)
    fold(22)
    p.ld(23, 21)
    result(XOR, 24, 23, x)
    p.math(7, 25, x, y, z)
    p.math(5, 25, y, z, x)
    fold(25)

    p.addi(26, tid, region(2))
    p.st(26, accumulator)
    p.label("quarter_join")
    p.bwait(5)
    p.addi(26, tid, region(3))
    p.st(26, 3)
    p.exit()
    return Case("alu", p, ALL_WARPS, salt=9, coverage={"load_then_close_write": 64})


# a program placed across 0x0800_0000, so that the fetch PC carries through bits 0 to 26, and
# links, targets and the minimum of the PCs have their upper bits set

HIGH_PC_BOUNDARY = 0x08000000
HIGH_PC_BASE = HIGH_PC_BOUNDARY - 0x20
HIGH_PC_LAUNCH = 0xFF80


def high_pc_case():
    tid, one, lane, zero, trips, counter, address = 0, 1, 2, 3, 4, 5, 6
    p = Assembler()

    # called from above the boundary with part of the warp, returns to its link
    p.org(HIGH_PC_BASE - 0x20)
    p.label("below")
    p.addi(20, 20, 7)
    p.alu(XOR, 20, 20, lane)
    p.jlt(21, zero, one, 19)

    p.org(HIGH_PC_BASE)
    p.tid(tid)
    p.movi(one, 1)
    p.movi(zero, 0)
    p.movi(lane, 31)
    p.alu(AND, lane, tid, lane)
    p.movi(trips, 2)
    p.movi(counter, 0)
    p.movi(10, 0)
    p.movi(21, 0)

    # links with bit 23 and bits 16 to 26 set, from JLT ops that fall through
    p.label("low_loop")
    p.jlt(8, one, zero, zero)
    p.alu(ADD, 10, 10, 8)
    p.addi(counter, counter, 1)
    p.blt(counter, trips, "low_loop")
    p.addi(address, tid, region(1))
    p.st(address, 10)
    p.jlt(11, one, zero, zero)
    p.addi(address, tid, region(2))
    p.st(address, 11)

    # odd lanes jump over the boundary, even lanes run through it
    p.alu(AND, 12, lane, one)
    for register in (13, 14, 15, 16):
        p.addi(register, tid, register)
    p.bset(1)
    p.bnz(12, "high_side")
    for k in range(HIGH_PC_BOUNDARY - p.pc):
        p.alu(ADD if k % 2 else XOR, 13 + k % 4, 13 + k % 4, lane if k % 3 else tid)
    p.alu(XOR, 13, 13, 14)
    p.alu(ADD, 15, 15, 16)
    p.alu(XOR, 13, 13, 15)
    p.bnz(one, "join")
    p.label("high_side")
    p.addi(13, 13, 1000)
    p.alu(ADD, 13, 13, lane)
    p.label("join")
    p.bwait(1)
    p.addi(address, tid, region(3))
    p.st(address, 13)

    # lanes 0 to 15 call below the boundary, the others wait at the return address
    p.alu(XOR, 20, tid, one)
    p.movi(18, "below")
    p.movi(22, 16)
    p.bset(2)
    p.jlt(19, lane, 22, 18)
    p.bwait(2)
    p.addi(address, tid, region(4))
    p.st(address, 19)
    p.addi(address, tid, region(5))
    p.st(address, 20)
    p.addi(address, tid, region(6))
    p.st(address, 21)
    p.exit()

    return Case("high_pc", p, HIGH_PC_LAUNCH, launch_pc=HIGH_PC_BASE, salt=10, coverage={
        "divergent_branch": 2 * 8, "wait_parks_group": 8})


def all_cases():
    return [mixed_case(), mixed_case(2, "traffic"), divergence_case(), virus_case(), barriers_case(), banks_case(),
            pressure_case(), loads_case(), exit_recheck_case(), alu_case(), high_pc_case(), lone_lane_case(),
            bset_error_case(), math_chain_case()]


def main():
    wanted = set(sys.argv[1:])
    failed = False
    for case in all_cases():
        if wanted and case.name not in wanted:
            continue
        try:
            if case.name in ("mixed", "traffic"):
                check_mixed_distances(case.program)
            machine = run(case)
        except ModelError as error:
            print("FAIL %s" % error)
            failed = True
            continue
        watchdog = write_case(case, machine)
        print("%-13s warp instructions %6d, control ops %6d, busiest slice: quarters %6d, "
              "branch rows %6d; watchdog %6d"
              % (case.name, machine.count, machine.control_ops, max(machine.quarters),
                 max(machine.branch_rows), watchdog))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
