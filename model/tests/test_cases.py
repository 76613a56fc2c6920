import unittest
from pathlib import Path

from gallatin_model.cases import arith_lines, check_lines, COMMAND

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "arith_corners.txt"


class ArithVectors(unittest.TestCase):

    def test_committed_file_is_current(self):
        lines = CASES.read_text().splitlines()
        self.assertIn(COMMAND, lines[0])
        self.assertEqual(lines, arith_lines())

    def test_every_vector_recomputes(self):
        vectors, bad = check_lines(CASES.read_text().splitlines())
        self.assertGreater(vectors, 3000)
        self.assertEqual(bad, [])

    def test_a_wrong_vector_is_caught(self):
        lines = [line for line in arith_lines() if not line.startswith("#")][:3]
        words = lines[1].split()
        words[7] = f"{int(words[7], 16) ^ 1:08x}"
        lines[1] = " ".join(words)
        self.assertEqual(check_lines(lines), (3, [2]))


if __name__ == "__main__":
    unittest.main()
