#!/usr/bin/env python3
# Reference model tests

import argparse
import filecmp
import pathlib
import random
import shutil
import sys
import unittest

import assembler
import gen_cases
import vshader_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = {"cases": ROOT / "tests" / "cases", "build": ROOT / "build" / "model"}


def program(text):
    words = assembler.assemble(text)
    return [model.decode(word) for word in words + [0] * (model.CODE_DEPTH - len(words))]


def run(text, inputs, constants=None, out_count=1):
    rows = [[0, 0, 0, 0] for _ in range(model.CONST_DEPTH)]
    for row, values in (constants or {}).items():
        rows[row] = values
    return model.run_vertex(program(text), rows, inputs, out_count).outputs


class EncodingTest(unittest.TestCase):
    # Bit ranges as the specification's encoding table gives them
    TABLE = {
        "opcode": (63, 60), "end": (59, 59), "scale": (58, 57), "dst_type": (56, 56),
        "dst_index": (55, 53), "mask": (52, 49), "a_type": (48, 47), "a_index": (46, 43),
        "a_swizzle": (42, 35), "a_negate": (34, 34), "b_type": (33, 32), "b_index": (31, 28),
        "b_swizzle": (27, 20), "b_negate": (19, 19), "c_type": (18, 17), "c_index": (16, 13),
        "c_negate": (12, 12), "const_index": (11, 4), "reserved": (3, 0),
    }

    def test_field_positions(self):
        for name, (msb, lsb) in self.TABLE.items():
            ones = (1 << (msb - lsb + 1)) - 1
            word = model.encode(model.Instruction(**{name: ones}))
            self.assertEqual(word, ones << lsb, name)
        self.assertEqual(sum(msb - lsb + 1 for msb, lsb in self.TABLE.values()), 64)

    def test_round_trip(self):
        rng = random.Random(1)
        for _ in range(2000):
            word = rng.getrandbits(64)
            self.assertEqual(model.encode(model.decode(word)), word)

    def test_assembled_word(self):
        word = assembler.assemble_line("MAD o1.xy, i2.zwxy, -c5.xxxx, t0 ; scale 1")
        expected = ((4 << 60) | (1 << 57) | (1 << 56) | (1 << 53) | (0b0011 << 49)
                    | (1 << 47) | (2 << 43) | (0b01001110 << 35)
                    | (2 << 32) | (0 << 20) | (1 << 19)
                    | (0 << 17) | (0 << 13) | (5 << 4))
        self.assertEqual(word, expected)
        self.assertEqual(assembler.assemble_line("MOV t0, i0") & 0xF, 0)
        self.assertEqual(assembler.assemble_line("ENDLOOP ; end"), (11 << 60) | (1 << 59))
        self.assertEqual(assembler.assemble_line("LOOP 255"), (10 << 60) | (255 << 4))

    def test_disassembly_round_trip(self):
        rng = random.Random(2)
        words = [rng.getrandbits(64) for _ in range(500)]
        words += [word for folder in case_folders()
                  for word in model.read_hex(folder / "code.hex")]
        for word in words:
            self.assertEqual(assembler.assemble_line(assembler.disassemble_word(word)), word)

    def test_assembler_errors(self):
        for text in ("MOV o8, i0", "MOV t0.yx, i0", "MAD t0, c1, c2, i0", "ADD t0, i0, i1.x",
                     "MOV t0, i0.xy", "LOOP 256", "MUL t0, i0", "FOO t0, i0", "MOV t0, i0 ; scale 4"):
            with self.assertRaises(assembler.AssemblyError, msg=text):
                assembler.assemble(text)


class ArithmeticTest(unittest.TestCase):
    def test_rounding_rule(self):
        cases = [(0x2000, 14, 1), (0x1FFF, 14, 0), (-0x2000, 14, 0), (-0x2001, 14, -1),
                 (0x6000, 14, 2), (-0x6000, 14, -1), (0x800, 12, 1), (-0x800, 12, 0),
                 (0x80, 8, 1), (-0x81, 8, -1), (5, 0, 5), (-5, 0, -5),
                 ((1 << 47) - 1, 14, 0x7FFFFFFF), (-(1 << 47), 14, -0x80000000),
                 (0x7FFFFFFF, 0, 0x7FFFFFFF), (0x80000000, 0, 0x7FFFFFFF)]
        for value, fraction, expected in cases:
            self.assertEqual(model.write_back(value, fraction), expected, (value, fraction))

    def test_rounding_through_multiply(self):
        # Coefficient 1 at scale 0 is 2^-14, so the product is A in product units
        inputs = [[0x2000, 0x1FFF, -0x2000, -0x2001]]
        outputs = run("MUL o0, i0, c0 ; end", inputs, {0: [1, 1, 1, 1]})
        self.assertEqual(outputs[0], [1, 0, 0, -1])

    def test_reciprocal_rows(self):
        rows = [(0x10000, 0x10000), (0x20000, 0x8000), (0, 0x7FFFFFFF), (1, 0x7FFFFFFF),
                (2, 0x7FFFFFFF), (3, 1431655765), (-1, -0x7FFFFFFF), (-0x10000, -0x10000),
                (0x7FFFFFFF, 2), (-0x80000000, -2), (0x30000, 21845)]
        for x, expected in rows:
            self.assertEqual(model.reciprocal(x), expected, x)

    def test_inverse_sqrt_rows(self):
        rows = [(0x10000, 0x10000), (1, 1 << 24), (0, 0x7FFFFFFF), (-0x10000, 0x10000),
                (0x40000, 0x8000), (-1, 1 << 24), (0x7FFFFFFF, 362), (-0x80000000, 362),
                (3, 9686330)]
        for x, expected in rows:
            self.assertEqual(model.inverse_sqrt(x), expected, x)
        for x in (3, 7, 0x12345, 0x7FFFFFFF):
            r = model.inverse_sqrt(x)
            self.assertTrue(r * r * x <= 1 << 48 < (r + 1) * (r + 1) * x, x)

    def test_scalar_through_program(self):
        outputs = run("RCP t0.xy, i0\nRSQ t0.zw, -i0.yyyy\nMOV o0, t0 ; end",
                      [[0x20000, 0x40000, 0, 0]])
        self.assertEqual(outputs[0], [0x8000, 0x8000, 0x8000, 0x8000])

    def test_dot_product_example(self):
        full = 20000 << 16
        coefficient = round(0.9 * (1 << 14))
        constants = {0: [coefficient] * 4}
        text = "DP4 o0.x, i0, c0\nDP4 o0.y, i0, -c0\nDP3 o0.z, i0, c0\nDP3 o0.w, -i0, c0 ; end"
        outputs = run(text, [[full] * 4], constants)
        self.assertEqual(outputs[0], [0x7FFFFFFF, -0x80000000, 0x7FFFFFFF, -0x80000000])

    def test_dot_product_beyond_48_bits(self):
        # Four products of 2^46 sum to 2^48, which wraps to 0 in a 48-bit tree
        outputs = run("DP4 o0, i0, c0 ; scale 3 end", [[-0x80000000] * 4], {0: [-0x8000] * 4})
        self.assertEqual(outputs[0], [0x7FFFFFFF] * 4)

    def test_accumulator_saturation(self):
        text = """
        MUL t0, i0, c0 ; scale 3
        MAC t0, i0, c0 ; scale 3
        MAC t0, i0, c0 ; scale 3
        MAC t0, i1, c0 ; scale 3
        MAC o0, i1, c0 ; scale 3 end
        """
        outputs = run(text, [[-0x80000000] * 4, [0x7FFFFFFF] * 4], {0: [-0x8000] * 4})
        self.assertEqual(outputs[0], [0xFFFF] * 4)

    def test_negation_saturates(self):
        text = """
        MOV o0.x, -i0
        MUL o0.y, c0.xxxx, -c0.yyyy ; scale 3
        MUL o0.z, c0.xxxx, -i0.xxxx ; scale 3
        ADD o0.w, zero, -i0 ; end
        """
        outputs = run(text, [[-0x80000000] * 4], {0: [1, -0x8000, 0, 0]})
        self.assertEqual(outputs[0], [0x7FFFFFFF, 0x7FFF0000, 0x7FFF0000, 0x7FFFFFFF])

    def test_conversion_on_source_b(self):
        # A variable on B is shifted right by 16 - F and saturated to 16 bits
        inputs = [[0x7FFFFFFF, 0x10000, -0x80000000, -0x10001]]
        self.assertEqual(run("MUL o0, c0, i0 ; scale 3 end", inputs, {0: [1] * 4})[0],
                         [0x7FFF0000, 0x10000, -0x80000000, -0x20000])
        self.assertEqual(run("MUL o0, c0, i0 ; end", inputs, {0: [0x4000] * 4})[0],
                         [4 * 0x7FFF, 4 * 0x4000, 4 * -0x8000, 4 * -0x4001])

    def test_move_is_exact_at_every_scale(self):
        rng = random.Random(3)
        for scale in range(4):
            vector = [rng.randint(-0x80000000, 0x7FFFFFFF) for _ in range(4)]
            self.assertEqual(run(f"MOV o0, i0 ; scale {scale} end", [vector])[0], vector)

    def test_constant_on_source_a(self):
        constants = {7: [-0x8000, 0x7FFF, 1, -1]}
        self.assertEqual(run("MOV o0, c7 ; scale 3 end", [[0] * 4], constants)[0],
                         [-0x80000000, 0x7FFF0000, 0x10000, -0x10000])
        self.assertEqual(run("MOV o0, c7 ; end", [[0] * 4], constants)[0],
                         [-0x20000, 0x1FFFC, 4, -4])

    def test_mask_zero_updates_accumulator(self):
        text = "MUL t0.none, i0, c0 ; scale 3\nMAC o0, i0, c0 ; scale 3 end"
        self.assertEqual(run(text, [[0x10000] * 4], {0: [2, 2, 2, 2]})[0], [0x40000] * 4)

    def test_loops(self):
        text = """
        MOV t0, zero
        LOOP 255
        ADD t0, t0, i0
        ENDLOOP
        LOOP 1
        LOOP 2
        ADD t0.x, t0, i0
        ENDLOOP
        ENDLOOP ; end
        MOV o0, t0
        """
        # The end bit falls through after two outer passes, so o0 is never written
        with self.assertRaises(model.ProgramError):
            run(text, [[1, 1, 1, 1]])
        text = text.replace("ENDLOOP ; end", "ENDLOOP").replace("MOV o0, t0", "MOV o0, t0 ; end")
        self.assertEqual(run(text, [[1, 1, 1, 1]])[0], [262, 256, 256, 256])


class CheckerTest(unittest.TestCase):
    def rejects(self, text, fragment, in_count=2, out_count=1):
        errors = model.check_program(program(text), in_count, out_count)
        self.assertTrue(any(fragment in error for error in errors), (text, errors))

    def test_legal_program(self):
        text = "MOV t0, i0\nMUL t1.xy, t0, c1\nMAC o0, t1.xyxy, c1\nRCP t2, i1 ; end"
        self.assertEqual(model.check_program(program(text), 2, 1), [])

    def test_rejections(self):
        self.rejects("MAD o0, i0, c0, i1 ; end", "more than one input attribute")
        self.rejects("MOV t0, i0\nMOV t1, i0\nMAD o0, t0, t1, t0 ; end", "more than two temporaries")
        self.rejects("MOV o0, t0 ; end", "unwritten temporary")
        self.rejects("MOV t0.x, i0\nMOV o0, t0.yyyy ; end", "unwritten temporary")
        self.rejects("MAC o0, i0, c0 ; end", "MAC before the accumulator is set")
        self.rejects("MOV t0.x, i0\nMUL t1.none, t0, c0\nMAC o0, i0, c0 ; end",
                     "accumulator lane")
        self.rejects("MOV o0, i0\nRCP o0.x, i0 ; end", "RCP to an output attribute")
        self.rejects("LOOP 1\nLOOP 1\nLOOP 1\nMOV o0, i0\nENDLOOP\nENDLOOP\nENDLOOP ; end",
                     "LOOP inside two open loop levels")
        self.rejects("MOV o0, i0\nENDLOOP ; end", "ENDLOOP with no open loop level")
        self.rejects("LOOP 1\nMOV o0, i0 ; end\nENDLOOP", "end bit inside an open loop")
        self.rejects("MOV o0, i0", "no instruction carries the end bit")
        self.rejects("MOV o0.xyz, i0 ; end", "o0.w is never written")
        self.rejects("MOV o0, i0 ; end", "o1.x is never written", out_count=2)
        self.rejects("MOV o0, i2 ; end", "beyond IN_COUNT")
        self.rejects("MOV t6, i0\nMOV o0, i0 ; end", "beyond TEMPS")

    def test_attribute_last_on_vertex_boundary(self):
        beats = [(0, 1), (1, 2), (0, 3), (0, 4), (0, 5), (1, 6)]
        self.assertEqual(len(model.split_input_beats(beats, 2)), 2)
        with self.assertRaises(model.StreamError):
            model.split_input_beats(beats, 3)
        with self.assertRaises(model.StreamError):
            model.split_input_beats(beats[:-1], 1)


class StreamTest(unittest.TestCase):
    def test_last_flags(self):
        code = program("MOV o0, i0\nMOV o1, -i0\nMOV o2, i1 ; end")
        draws = [[[[v, 0, 0, 0], [0, v, 0, 0]] for v in (1, 2)], [[[3, 0, 0, 0], [0, 3, 0, 0]]]]
        in_beats = model.input_beats(draws, 2)
        self.assertEqual([last for last, _ in in_beats], [0, 0, 0, 1, 0, 1])
        self.assertEqual(model.split_input_beats(in_beats, 2), draws)
        rows = [[0, 0, 0, 0]] * model.CONST_DEPTH
        out_beats = model.run_draws(code, rows, draws, 3)
        self.assertEqual([last for last, _ in out_beats], [0, 0, 0, 0, 0, 1, 0, 0, 1])
        self.assertEqual(out_beats[1][1], model.pack_vector([-1, 0, 0, 0]))
        self.assertEqual(out_beats[1][1], 0xFFFFFFFF)


def case_folders():
    return sorted(path for path in SETTINGS["cases"].iterdir() if path.is_dir())


class CaseTest(unittest.TestCase):
    def test_cases_match_fresh_generation(self):
        fresh = SETTINGS["build"] / "fresh_cases"
        shutil.rmtree(fresh, ignore_errors=True)
        for case in gen_cases.all_cases():
            gen_cases.write_case(case, fresh / case.name)
        committed = {path.name for path in case_folders()}
        generated = {path.name for path in fresh.iterdir()}
        self.assertEqual(committed, generated)
        for name in sorted(generated):
            files = sorted(path.name for path in (fresh / name).iterdir())
            self.assertEqual(sorted(path.name for path in (SETTINGS["cases"] / name).iterdir()),
                             files, name)
            match, mismatch, errors = filecmp.cmpfiles(SETTINGS["cases"] / name, fresh / name,
                                                       files, shallow=False)
            self.assertEqual(mismatch + errors, [], f"{name} differs from a fresh generation")

    def test_cases_rerun_through_model(self):
        folders = case_folders()
        self.assertTrue(folders)
        for folder in folders:
            self.assertEqual(model.verify_case(folder), [], folder.name)

    def test_program_source_matches_code(self):
        for folder in case_folders():
            words = assembler.assemble((folder / "program.asm").read_text())
            code = model.read_hex(folder / "code.hex")
            self.assertEqual(words + [0] * (model.CODE_DEPTH - len(words)), code, folder.name)

    def test_hex_headers(self):
        for folder in case_folders():
            for name in ("meta.hex", "code.hex", "const.hex", "in.hex", "out.hex"):
                first = (folder / name).read_text().splitlines()[0]
                self.assertEqual(first, model.HEX_HEADER, f"{folder.name}/{name}")

    def test_swizzle_coverage(self):
        code = [model.decode(word) for word in
                model.read_hex(SETTINGS["cases"] / "swizzle" / "code.hex")]
        used = [instruction for instruction in code if instruction.opcode != model.NOP]
        self.assertEqual({instruction.mask for instruction in used}, set(range(16)))
        for port in "ab":
            selects = {(lane, select) for instruction in used
                       if getattr(instruction, port + "_type") != model.ZERO
                       for lane, select in enumerate(
                           model.swizzle_selects(getattr(instruction, port + "_swizzle")))}
            self.assertEqual(len(selects), 16, port)
        for port in "abc":
            self.assertTrue(any(getattr(instruction, port + "_negate") for instruction in used))

    def test_random_case_features(self):
        for name in ("random_1", "random_2", "random_3"):
            code = [model.decode(word) for word in
                    model.read_hex(SETTINGS["cases"] / name / "code.hex")]
            meta = model.read_hex(SETTINGS["cases"] / name / "meta.hex")
            trace = model.run_vertex(code, [[0] * 4] * model.CONST_DEPTH,
                                     [[0] * 4] * meta[0], meta[1]).trace
            executed = [code[address] for address in trace]
            opcodes = {instruction.opcode for instruction in executed}
            self.assertTrue(set(range(12)) <= opcodes, name)
            self.assertTrue(opcodes & {12, 13, 14, 15}, name)
            self.assertIn(executed[-1].opcode, model.SCALAR_OPCODES, name)
            self.assertGreaterEqual(meta[4], 3, name)


class ProgressResult(unittest.TextTestResult):
    def addSuccess(self, test):
        super().addSuccess(test)
        print(f"pass  {test.id().split('.', 1)[1]}", flush=True)

    def addFailure(self, test, error):
        super().addFailure(test, error)
        print(f"FAIL  {test.id().split('.', 1)[1]}", flush=True)

    def addError(self, test, error):
        super().addError(test, error)
        print(f"ERROR {test.id().split('.', 1)[1]}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model tests.")
    parser.add_argument("--cases", type=pathlib.Path, default=SETTINGS["cases"])
    parser.add_argument("--build", type=pathlib.Path, default=SETTINGS["build"])
    arguments = parser.parse_args()
    SETTINGS["cases"] = arguments.cases
    SETTINGS["build"] = arguments.build
    SETTINGS["build"].mkdir(parents=True, exist_ok=True)

    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    runner = unittest.TextTestRunner(resultclass=ProgressResult, verbosity=0, stream=sys.stdout)
    result = runner.run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 1 if failed or not result.testsRun else 0


if __name__ == "__main__":
    sys.exit(main())
