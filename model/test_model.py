import random
import unittest

import otoro_model as m


def matrix_chip(weights, bank=0, address=0):
    """Chip whose weight word at address holds W[r][c] = weights[r][c]."""
    chip = m.Chip()
    for column in range(m.COLS):
        chip.banks[bank][column][address] = m.pack([weights[row][column] for row in range(m.ROWS)])
    return chip


class RoundingTest(unittest.TestCase):

    def test_shift_zero(self):
        self.assertEqual(m.round_shift(5, 0), 5)
        self.assertEqual(m.round_shift(-5, 0), -5)
        self.assertEqual(m.round_shift(32767, 0), 32767)
        self.assertEqual(m.round_shift(32768, 0), 32767)
        self.assertEqual(m.round_shift(-32768, 0), -32768)
        self.assertEqual(m.round_shift(-32769, 0), -32768)
        self.assertEqual(m.round_shift(0x7FFFFFFF, 0), 32767)
        self.assertEqual(m.round_shift(-0x80000000, 0), -32768)

    def test_shift_one(self):
        # half rounds up, towards plus infinity
        self.assertEqual(m.round_shift(3, 1), 2)
        self.assertEqual(m.round_shift(1, 1), 1)
        self.assertEqual(m.round_shift(-1, 1), 0)
        self.assertEqual(m.round_shift(-3, 1), -1)
        self.assertEqual(m.round_shift(-4, 1), -2)
        self.assertEqual(m.round_shift(65533, 1), 32767)
        self.assertEqual(m.round_shift(65534, 1), 32767)
        self.assertEqual(m.round_shift(-65536, 1), -32768)
        self.assertEqual(m.round_shift(-65537, 1), -32768)

    def test_shift_thirty_one(self):
        # the bias 2^30 is added without overflow
        self.assertEqual(m.round_shift(0x7FFFFFFF, 31), 1)
        self.assertEqual(m.round_shift(0x40000000, 31), 1)
        self.assertEqual(m.round_shift(0x3FFFFFFF, 31), 0)
        self.assertEqual(m.round_shift(-0x40000000, 31), 0)
        self.assertEqual(m.round_shift(-0x40000001, 31), -1)
        self.assertEqual(m.round_shift(-0x80000000, 31), -1)

    def test_saturation_after_shift(self):
        self.assertEqual(m.round_shift(0x7FFFFFFF, 16), 32767)
        self.assertEqual(m.round_shift(0x7FFF7FFF, 16), 32767)
        self.assertEqual(m.round_shift(0x7FFE8000, 16), 32767)
        self.assertEqual(m.round_shift(0x7FFE7FFF, 16), 32766)
        self.assertEqual(m.round_shift(-0x80000000, 16), -32768)


class MatrixTest(unittest.TestCase):

    def test_hand_worked_product(self):
        # W[r][c] = r + c and A = 1, 2, 3, 4 give Y[c] = 20 + 10c
        weights = [[row + column for column in range(m.COLS)] for row in range(m.ROWS)]
        matrix = m.Matrix(matrix_chip(weights), m.MatrixConfig())
        out = matrix.beat(m.pack([1, 2, 3, 4]), True)
        self.assertEqual(m.lanes(out.data, m.COLS), [20, 30, 40, 50, 60, 70, 80, 90])
        self.assertTrue(out.last)
        self.assertFalse(matrix.tlast_error)

    def test_negative_lanes(self):
        weights = [[-1, 2, -3, 4, -5, 6, -7, 8]] * m.ROWS
        matrix = m.Matrix(matrix_chip(weights), m.MatrixConfig())
        out = matrix.beat(m.pack([-2, 0, 0, 3]), True)
        self.assertEqual(m.lanes(out.data, m.COLS), [-1, 2, -3, 4, -5, 6, -7, 8])

    def test_passes_write_then_add(self):
        # L = 2, P = 3: only the third pass sends, with the sum of all three
        weights = [[1] * m.COLS for _ in range(m.ROWS)]
        config = m.MatrixConfig(vectors=2, passes=3, tile=256)
        matrix = m.Matrix(matrix_chip(weights), config)
        sent = [matrix.beat(m.pack([value, 0, 0, 0]), index == 5)
                for index, value in enumerate([1, 10, 100, 1000, 10000, -5])]
        self.assertEqual(sent[:4], [None] * 4)
        self.assertEqual(m.lanes(sent[4].data, 1), [10101])
        self.assertEqual(m.lanes(sent[5].data, 1), [1005])
        self.assertEqual([sent[4].last, sent[5].last], [False, True])
        # the next job writes again
        out = [matrix.beat(m.pack([7, 0, 0, 0])) for _ in range(6)][4]
        self.assertEqual(m.lanes(out.data, 1), [21])

    def test_sum_wraps_at_32_bits(self):
        weights = [[-32768] * m.COLS for _ in range(m.ROWS)]
        config = m.MatrixConfig(vectors=1, passes=2, shift=31)
        chip = matrix_chip(weights)
        # the second beat of the job reads the next word
        for column in range(m.COLS):
            chip.banks[0][column][1] = chip.banks[0][column][0]
        matrix = m.Matrix(chip, config)
        matrix.beat(m.pack([-32768] * 4))
        out = matrix.beat(m.pack([-32768] * 4), True)
        # 8 * 2^30 wraps to 0
        self.assertEqual(m.lanes(out.data, m.COLS), [0] * m.COLS)

    def test_weight_tiles_and_wrap(self):
        chip = m.Chip()
        for address in range(256):
            for column in range(m.COLS):
                chip.banks[1][column][address] = m.pack([address, 0, 0, 0])
        config = m.MatrixConfig(vectors=5, tile=2, weight_addr=254, weight_bank=1)
        matrix = m.Matrix(chip, config)
        got = [m.lanes(matrix.beat(m.pack([1, 0, 0, 0])).data, 1)[0] for _ in range(5)]
        self.assertEqual(got, [254, 254, 255, 255, 0])
        got = m.lanes(matrix.beat(m.pack([1, 0, 0, 0])).data, 1)[0]
        self.assertEqual(got, 254)

    def test_tlast_error(self):
        chip = m.Chip()
        for column in range(m.COLS):
            chip.banks[0][column][0:3] = [0, 0, 0]
        matrix = m.Matrix(chip, m.MatrixConfig(vectors=3))
        matrix.beat(0, False)
        matrix.beat(0, False)
        self.assertFalse(matrix.tlast_error)
        out = matrix.beat(0, False)
        self.assertTrue(out.last)
        self.assertTrue(matrix.tlast_error)


class AluTest(unittest.TestCase):

    def test_ops(self):
        alu = m.alu
        op = m.OPS.index
        self.assertEqual(alu(op("ADD"), 32767, 1), -32768)
        self.assertEqual(alu(op("SUB"), -32768, 1), 32767)
        self.assertEqual(alu(op("ADDS"), 32767, 1), 32767)
        self.assertEqual(alu(op("SUBS"), -32768, 1), -32768)
        self.assertEqual(alu(op("ABS"), -32768, 0), 32767)
        self.assertEqual(alu(op("ABS"), -5, 0), 5)
        self.assertEqual(alu(op("SHL"), 3, 17), 6)
        self.assertEqual(alu(op("SHL"), 1, 15), -32768)
        self.assertEqual(alu(op("SHRA"), -16, 2), -4)
        self.assertEqual(alu(op("SHRL"), -16, 2), 0x3FFC)
        self.assertEqual(alu(op("MIN"), -1, 1), -1)
        self.assertEqual(alu(op("MAX"), -1, 1), 1)
        self.assertEqual(alu(op("SLT"), -1, 1), 1)
        self.assertEqual(alu(op("SLT"), 1, -1), 0)
        self.assertEqual(alu(op("XOR"), -1, 0x00FF), s16(0xFF00))
        self.assertEqual(alu(op("PASSB"), 1, 2), 2)

    def test_product_bits(self):
        product = -32768 * -32768
        self.assertEqual(m.select(1, 0, product), 0)
        self.assertEqual(m.select(2, 0, product), -32768)
        self.assertEqual(m.select(3, 0, product), 0x4000)
        self.assertEqual(m.select(2, 0, 3 * 16384), 1)


def s16(value):
    return m.s16(value)


class AssemblerTest(unittest.TestCase):

    def test_fields(self):
        word = m.assemble("ADD W R3 wr=R5@63 rsel=q15")
        insn = m.Instruction.decode(word)
        self.assertEqual((insn.op, insn.srca, insn.srcb, insn.rb), (1, 3, 4, 3))
        self.assertEqual((insn.wd, insn.age, insn.rsel), (5, 63, 2))
        self.assertEqual(word, 1 | 3 << 4 | 4 << 7 | 3 << 14 | 2 << 18 | 5 << 20 | 63 << 24)

    def test_immediate_and_bank(self):
        word = m.assemble("SUB #-2 BA bank=write off=0x12 rel inc bage=47")
        insn = m.Instruction.decode(word)
        self.assertEqual((insn.srca, insn.srcb, insn.imm), (7, 5, 0xFFFE))
        control = m.BankControl.decode(insn.bank)
        self.assertEqual((control.mode, control.rel, control.inc, control.offset, control.age),
                         (2, True, True, 0x12, 47))
        self.assertEqual(word >> 63, 1)

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            insn = m.Instruction(rng.randrange(16), rng.randrange(8), rng.randrange(8), rng.randrange(16),
                                 rng.randrange(16), rng.randrange(4), rng.randrange(16), rng.randrange(64),
                                 rng.randrange(65536), rng.randrange(1 << 18))
            self.assertEqual(m.Instruction.decode(insn.encode()), insn)


def uniform_program(chip, contexts):
    for column in range(m.COLS):
        for index, rows in enumerate(contexts):
            chip.contexts[column][index] = m.program_words(rows)


class LoopTest(unittest.TestCase):

    def test_wave_known_output(self):
        # PE(3,0) passes lane 3 at step j+2, PE(3,c) adds 1 per column
        chip = m.Chip()
        uniform_program(chip, [["PASSA W"] * 3 + ["ADD W #1"]])
        for column in range(m.COLS):
            chip.contexts[column][0][3] = m.assemble("PASSA W" if column == 0 else "ADD W #1")
        config = m.LoopConfig(ii=1, latency=13, lane_delay=[7 - c for c in range(m.COLS)])
        beats = [(m.pack([0, 0, 0, value]), value == 30) for value in (10, 20, 30)]
        out = m.Loop(chip, config).run(beats)
        self.assertEqual([m.lanes(o.data, m.COLS) for o in out],
                         [[v + c for c in range(m.COLS)] for v in (10, 20, 30)])
        self.assertEqual([o.last for o in out], [False, False, True])

    def test_accumulator_at_ii_two(self):
        # R0 of PE(3,1) is written at age 4 and read again by the next iteration's age 4
        chip = m.Chip()
        uniform_program(chip, [["PASSA W"] * 4, ["PASSA W"] * 4])
        for index in range(2):
            chip.contexts[1][index][3] = m.assemble("ADD W R0 wr=R0@4")
        config = m.LoopConfig(ii=2, latency=8, lane_delay=[0] * m.COLS)
        values = [3, 5, 7, 11]
        beats = [(m.pack([0, 0, 0, v]), False) for v in values]
        out = m.Loop(chip, config).run(beats)
        self.assertEqual([m.lanes(o.data, 2)[1] for o in out], [3, 8, 15, 26])
        gapped = [beats[0], None, beats[1], None, None, beats[2], beats[3]]
        self.assertEqual([m.lanes(o.data, 2)[1] for o in m.Loop(chip, config).run(gapped)], [3, 8, 15, 26])

    def test_register_read_timing(self):
        # R0 of PE(3,0) is read and written at step 4 (old value) and read at step 5 (new value)
        chip = m.Chip()
        uniform_program(chip, [["PASSA W"] * 4] * 3)
        chip.contexts[0][1][3] = m.assemble("ADD W R0 wr=R0@4")
        chip.contexts[0][2][3] = m.assemble("ADD R0 #100")
        config = m.LoopConfig(ii=3, latency=9)
        out = m.Loop(chip, config).run([(m.pack([0, 0, 0, 9]), False)])
        self.assertEqual(m.lanes(out[0].data, 2), [109, 9])

    def test_accumulator_at_ii_one(self):
        # the register file carries a sum from one step to the next
        chip = m.Chip()
        uniform_program(chip, [["PASSA W"] * 4])
        chip.contexts[2][0][3] = m.assemble("ADD W R0 wr=R0@4")
        config = m.LoopConfig(ii=1, latency=8, lane_delay=[0] * m.COLS)
        beats = [(m.pack([0, 0, 0, v]), False) for v in (3, 5, 7, 11)]
        out = m.Loop(chip, config).run([beats[0], beats[1], None, beats[2], None, None, beats[3]])
        self.assertEqual([m.lanes(o.data, 3)[2] for o in out], [3, 8, 15, 26])

    def test_writes_up_to_age_63(self):
        chip = m.Chip()
        uniform_program(chip, [["PASSA #5 bank=write off=9 bage=63", "PASSA #6", "PASSA #7", "PASSA #8"]])
        m.Loop(chip, m.LoopConfig(ii=1, latency=4)).run([(0, False)])
        self.assertEqual(chip.banks[0][4][9], m.pack([5, 6, 7, 8]))

    def test_age_below_four_writes_nothing(self):
        chip = m.Chip()
        uniform_program(chip, [["PASSA W", "PASSA W", "PASSA W", "ADD W R0 wr=R0@3"]])
        out = m.Loop(chip, m.LoopConfig(ii=1, latency=7)).run([(m.pack([0, 0, 0, 4]), False)] * 3)
        self.assertEqual([m.lanes(o.data, 1)[0] for o in out], [4, 4, 4])

    def test_high_registers(self):
        chip = m.Chip()
        uniform_program(chip, [["PASSA W"] * 4] * 3)
        chip.contexts[0][1][3] = m.assemble("PASSA W wr=R9@4")
        chip.contexts[0][0][3] = m.assemble("PASSA R9")
        out = m.Loop(chip, m.LoopConfig(ii=3, latency=10)).run([(m.pack([0, 0, 0, 9]), False)])
        self.assertEqual(m.lanes(out[0].data, 1), [0])

    def test_bank_collision(self):
        # A[5] is written at step 4 and read at steps 5, 6 (meets the write, dropped) and 8
        chip = m.Chip()
        for column in range(m.COLS):
            chip.banks[0][column][5] = m.pack([111, 222, 333, 444])
        program = [
            ["PASSA #9 bank=read off=5", "PASSA #0", "PASSA #0", "PASSA BA"],
            ["PASSA #1 bank=write off=5 bage=4", "PASSA #2", "PASSA #3", "ADD BA #1000"],
            ["PASSA #9 bank=read off=5", "PASSA #0", "PASSA #0", "PASSA BA"],
        ]
        uniform_program(chip, program)
        # lane c is PE(3,c) at step 6 + c, lanes 2 and 3 would show 1444 if the read at step 6 were made
        config = m.LoopConfig(ii=3, latency=17, lane_delay=[7 - c for c in range(m.COLS)])
        out = m.Loop(chip, config).run([(0, False)])
        self.assertEqual(m.lanes(out[0].data, 8), [444, 1444, 444, 444, 2444, 1444, 1444, 2444])
        self.assertEqual(chip.banks[0][3][5], m.pack([1, 2, 3, 1444]))

    def test_pointer_steps_without_access(self):
        # INC steps the pointer with MODE 0 (age 4) and MODE 3 (age 5) as well, ahead of the write at age 6
        chip = m.Chip()
        program = [["PASSA #1 bank=write rel inc off=0x20 bage=6", "PASSA #2", "PASSA #3", "PASSA #4"],
                   ["PASSA #5 inc bage=4", "PASSA #6", "PASSA #7", "PASSA #8"],
                   ["PASSA #9 inc bage=5", "PASSA #10", "PASSA #11", "PASSA #12"]]
        uniform_program(chip, program)
        for column in range(m.COLS):
            chip.contexts[column][2][0] |= 3 << 46
        m.Loop(chip, m.LoopConfig(ii=3, latency=4)).run([(0, False), (0, False)])
        self.assertEqual([chip.banks[0][0][0x20 + i] for i in range(6)],
                         [None, None, m.pack([1, 2, 3, 4]), None, None, m.pack([1, 2, 3, 4])])

    def test_pointer_steps_only_when_enabled(self):
        # bank B log: one word per valid iteration at consecutive addresses
        chip = m.Chip()
        program = [["PASSA W", "PASSA W bank=write rel inc off=0x10 bage=4", "PASSA W", "PASSA W"]] * 2
        uniform_program(chip, program)
        beats = [(m.pack([v, v + 1, v + 2, v + 3]), False) for v in (100, 200, 300)]
        m.Loop(chip, m.LoopConfig(ii=2, latency=8)).run([beats[0], None, beats[1], None, None, beats[2]])
        # column 0 writes W0 at age 4, which still holds the beat because the next iteration is empty
        self.assertEqual([chip.banks[1][0][0x10 + i] for i in range(4)],
                         [beats[0][0], beats[1][0], beats[2][0], None])


class UndefinedMemoryTest(unittest.TestCase):

    def test_matrix_refuses_an_unwritten_weight(self):
        chip = matrix_chip([[1] * 8] * 4)
        matrix = m.Matrix(chip, m.MatrixConfig(vectors=2, tile=1))
        matrix.beat(m.pack([1, 0, 0, 0]))
        with self.assertRaises(m.UndefinedRead):
            matrix.beat(m.pack([1, 0, 0, 0]), True)

    def test_loop_refuses_an_unwritten_context(self):
        with self.assertRaises(m.UndefinedRead):
            m.Loop(m.Chip(), m.LoopConfig(ii=1, latency=8)).run([(0, False)])


class PortTimingTest(unittest.TestCase):

    def run_timing(self, ready, edges=400, offered=lambda e: e < 300, **kwargs):
        timing = m.PortTiming(**kwargs)
        accepted, left = [], []
        for edge in range(edges):
            took, leaves = timing.edge(offered(edge), ready(edge))
            if took:
                accepted.append(edge)
            if leaves:
                left.append(edge)
        return accepted, left

    def test_full_rate(self):
        accepted, left = self.run_timing(lambda e: True, latency=19, credits=21)
        self.assertEqual(accepted, list(range(300)))
        self.assertEqual([o - a for a, o in zip(accepted, left)], [19] * 300)

    def test_back_pressure_leaves_no_queue(self):
        accepted, left = self.run_timing(lambda e: e != 60 and not 100 <= e < 140, latency=19, credits=21)
        self.assertEqual(len(accepted), len(left))
        latency = dict(zip(accepted, [o - a for a, o in zip(accepted, left)]))
        self.assertNotIn(62, accepted)
        self.assertEqual(latency[41], 20)
        self.assertEqual(latency[63], 19)
        self.assertEqual(max(latency[a] for a in accepted if a > 160), 19)
        # never more than 21 results queued
        for edge in range(400):
            queued = sum(1 for a in accepted if a < edge) - sum(1 for o in left if o < edge)
            self.assertLessEqual(queued, 21)

    def test_loop_stranding(self):
        # II = 1, latency 20: 100 beats, then one more 50 cycles later
        offers = lambda e: e < 100 or e == 150
        accepted, left = self.run_timing(lambda e: True, offered=offers, latency=20, credits=22)
        self.assertEqual(accepted, list(range(100)) + [150])
        self.assertEqual([o - a for a, o in zip(accepted, left)], [20] * 101)

    def test_loop_steps(self):
        accepted, _ = self.run_timing(lambda e: True, latency=22, credits=24, ii=3)
        self.assertEqual(accepted, list(range(0, 300, 3)))

    def test_source_gaps_in_loop_mode(self):
        # a beat offered gap + 1 edges after the last one waits for the next starting step
        for ii in (1, 2, 3, 7, 64):
            for gap in range(0, 3 * ii + 2):
                timing = m.PortTiming(latency=24, credits=26, ii=ii)
                taken = []
                for edge in range(8 * ii + 40):
                    offered = not taken or (len(taken) == 1 and edge >= taken[0] + gap + 1)
                    if timing.edge(offered and len(taken) < 2, True)[0]:
                        taken.append(edge)
                self.assertEqual(taken[1] - taken[0], ii * (m.iterations_passed(gap, ii) + 1), (ii, gap))


if __name__ == "__main__":
    unittest.main()
