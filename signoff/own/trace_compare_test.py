#!/usr/bin/env python3
import bisect
import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

COMPARE = pathlib.Path(__file__).with_name("trace_compare.py")
CLOCK_PS = 8695


class DoctoredTrace(unittest.TestCase):
    trace = None
    top_file = None

    @classmethod
    def setUpClass(cls):
        cls.lines = pathlib.Path(cls.trace).read_text().splitlines()
        cls.folder = tempfile.TemporaryDirectory()
        cls.marks = [tuple(int(field) for field in line.split()[1:]) for line in cls.lines if line.startswith("M ")]
        if not cls.marks:
            raise RuntimeError(f"{cls.trace} holds no REVISION response")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def compare(self, lines, name):
        design = pathlib.Path(self.folder.name) / f"{name}.txt"
        design.write_text("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, str(COMPARE), "--run", name, "--top-file", self.top_file,
                                 self.trace, str(design)], capture_output=True, text=True)
        print(result.stdout, end="")
        summary = re.search(r"(\d+) differences, (\d+) REVISION differences allowed", result.stdout)
        differences, allowed = (int(summary.group(1)), int(summary.group(2))) if summary else (None, None)
        return result.returncode, differences, allowed

    # Sets ring_out_data to the other value over one marked window.
    def flip(self, lines, start, end):
        ring = sorted((int(line.split()[1]), line.split()[3]) for line in lines
                      if line.startswith("O ") and line.split()[2] == "ring_out_data")
        times = [time for time, _ in ring]
        value = ring[bisect.bisect_right(times, start) - 1][1]
        after = ring[bisect.bisect_right(times, end) - 1][1]
        kept = [line for line in lines if not (line.startswith("O ") and line.split()[2] == "ring_out_data"
                                               and int(line.split()[1]) in (start, end))]
        flipped = "0" if value == "1" else "1"
        return kept[:-1] + [f"O {start} ring_out_data {flipped}", f"O {end} ring_out_data {after}", kept[-1]]

    def with_revision(self, lines, major, minor):
        return [f"H revision {major} {minor}" if line.startswith("H revision") else line for line in lines]

    def window(self, bit, response=0):
        return [(start, end) for start, end, mark_bit in self.marks if mark_bit == bit][response]

    def test_same_trace_passes(self):
        self.assertEqual(self.compare(self.lines, "same"), (0, 0, 0))

    def test_changed_output_fails(self):
        lines = list(self.lines)
        index = [number for number, line in enumerate(lines) if line.startswith("O ") and " dac_data " in line][-2]
        fields = lines[index].split()
        lines[index] = f"O {fields[1]} dac_data {int(fields[3], 16) ^ 1:04x}"
        status, differences, _ = self.compare(lines, "changed_output")
        self.assertEqual(status, 1)
        self.assertGreater(differences, 0)

    def test_late_output_fails(self):
        lines = list(self.lines)
        index = [number for number, line in enumerate(lines) if line.startswith("O ") and " dac_data " in line][-2]
        fields = lines[index].split()
        lines[index] = f"O {int(fields[1]) + CLOCK_PS} {fields[2]} {fields[3]}"
        status, differences, _ = self.compare(lines, "late_output")
        self.assertEqual(status, 1)
        self.assertGreater(differences, 0)

    def test_changed_write_fails(self):
        lines = list(self.lines)
        index = [number for number, line in enumerate(lines) if line.startswith("W ")][-1]
        fields = lines[index].split()
        fields[5] = "%08x" % (int(fields[5], 16) ^ 1)
        lines[index] = " ".join(fields)
        status, differences, _ = self.compare(lines, "changed_write")
        self.assertEqual(status, 1)
        self.assertGreater(differences, 0)

    def test_new_release_in_its_bit_passes(self):
        lines = self.with_revision(self.lines, 2, 1)
        for start, end, bit in self.marks:
            if bit == 0:
                lines = self.flip(lines, start, end)
        status, differences, allowed = self.compare(lines, "new_release")
        self.assertEqual((status, differences), (0, 0))
        self.assertEqual(allowed, len(self.marks) // 8)

    def test_new_release_in_another_bit_fails(self):
        lines = self.flip(self.with_revision(self.lines, 2, 1), *self.window(1))
        status, differences, allowed = self.compare(lines, "wrong_bit")
        self.assertEqual((status, allowed), (1, 0))
        self.assertGreater(differences, 0)

    def test_same_release_allows_nothing(self):
        lines = self.flip(self.lines, *self.window(0))
        status, differences, allowed = self.compare(lines, "same_release")
        self.assertEqual((status, allowed), (1, 0))
        self.assertGreater(differences, 0)

    def test_lost_mark_fails(self):
        start, end = self.window(0)
        lines = [line for line in self.with_revision(self.lines, 2, 1) if line != f"M {start} {end} 0"]
        status, differences, _ = self.compare(self.flip(lines, start, end), "lost_mark")
        self.assertEqual(status, 1)
        self.assertGreater(differences, 0)

    def test_cut_trace_cannot_compare(self):
        lines = [line for line in self.lines if not line.startswith("E ")]
        self.assertEqual(self.compare(lines, "cut")[0], 2)

    def test_missing_port_fails(self):
        lines = [line for line in self.lines if not (line.startswith("O ") and " host_rx_valid " in line)]
        self.assertEqual(self.compare(lines, "missing_port")[0], 1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trace_compare_test.py TRACE TOP_FILE")
    DoctoredTrace.trace, DoctoredTrace.top_file = sys.argv[1], sys.argv[2]
    unittest.main(argv=sys.argv[:1], verbosity=2)
