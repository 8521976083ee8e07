"""The site finder and the edits of checks/spine_mutants.py, without a simulator."""
import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import spine_mutants  # noqa: E402

SAMPLE = """\
// a comment with a == b and x <= 1
module sample #(
    parameter WIDTH = 4
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] level,
    output reg        out_valid
);
    localparam LIMIT = 4'd9;
    reg  [3:0] count;
    wire       take = level <= LIMIT & rst_n;
    integer i;

    dcmp_fifo #(.WIDTH (8)) u_fifo (.clk (clk), .push (take & 1'b1));

    always @(posedge clk) begin
        if (!rst_n)
            count <= 4'd0;
        else if (take)
            count <= count + 4'd1;
        for (i = 0; i < 4; i = i + 1)
            out_valid <= count[i+1] ? 1'b1 : 1'b0;
    end
`ifndef SYNTHESIS
    always @(posedge clk) if (count == 4'd15) $display("full");
`endif
endmodule
"""


class Sites(unittest.TestCase):
    def setUp(self):
        self.sites = spine_mutants.find_sites("sample.v", SAMPLE)
        self.lines = SAMPLE.split("\n")

    def on_line(self, number):
        return [(site.op, site.old, site.new) for site in self.sites if site.line == number]

    def test_skipped_lines(self):
        # comments, the header, declarations, the instance, the loop header and the simulation-only block
        for number in (1, 2, 3, 5, 9, 10, 11, 13, 15, 22, 26):
            self.assertEqual(self.on_line(number), [], self.lines[number - 1])

    def test_net_declaration_right_side(self):
        ops = [op for op, _, _ in self.on_line(12)]
        self.assertIn("< vs <=", ops)                # level <= LIMIT is a comparison here
        self.assertIn("& vs |", ops)
        self.assertIn("assign held at 0", ops)

    def test_nonblocking_assignment_is_not_a_comparison(self):
        ops = [op for op, _, _ in self.on_line(19)]
        self.assertEqual(ops, ["constant changed"])       # a right side of 0 is not held at 0 again
        self.assertIn(("constant changed", "4'd0", "4'd1"), self.on_line(19))

    def test_conditions(self):
        self.assertIn(("if condition inverted", "(!rst_n)", "(!(!rst_n))"), self.on_line(18))
        self.assertIn(("! dropped", "!", ""), self.on_line(18))
        ternary = [site for site in self.sites if site.op == "?: condition inverted"]
        self.assertEqual(len(ternary), 1)
        self.assertEqual(ternary[0].new, "!(count[i+1])")
        self.assertIn("condition", ternary[0].control)

    def test_count_update_is_control(self):
        plus = [site for site in self.sites if site.op == "+ vs -"]
        self.assertEqual([site.line for site in plus], [21])   # count[i+1] is a select, left alone
        self.assertIn("count", plus[0].control)

    def test_edits_apply_once(self):
        for site in self.sites:
            text = spine_mutants.edited("sample.v", SAMPLE, site.line, site.old, site.new)
            self.assertNotEqual(text, SAMPLE)
            self.assertEqual(len(text.split("\n")), len(self.lines))

    def test_edit_fails_loudly(self):
        with self.assertRaises(spine_mutants.CheckError):
            spine_mutants.edited("sample.v", SAMPLE, 19, "4'd7", "4'd6")      # not there
        with self.assertRaises(spine_mutants.CheckError):
            spine_mutants.edited("sample.v", SAMPLE, 21, "count", "level")    # twice on the line
        with self.assertRaises(spine_mutants.CheckError):
            spine_mutants.edited("sample.v", SAMPLE, 999, "a", "b")


class Numbers(unittest.TestCase):
    def test_flip(self):
        self.assertEqual(spine_mutants.flip_number("1'b0"), "1'b1")
        self.assertEqual(spine_mutants.flip_number("4'd9"), "4'd8")
        self.assertEqual(spine_mutants.flip_number("8'hFF"), "8'hFE")
        self.assertEqual(spine_mutants.flip_number("16'h00_a0"), "16'h00_a1")
        self.assertEqual(spine_mutants.flip_number("7"), "6")
        self.assertEqual(spine_mutants.flip_number("'0"), "'1")
        self.assertIsNone(spine_mutants.flip_number("4'bxx01"))


class Draw(unittest.TestCase):
    def test_spine_and_seed(self):
        cwd = os.getcwd()
        os.chdir(ROOT)
        try:
            files = spine_mutants.spine_files()
            sites = spine_mutants.all_sites(files)
        finally:
            os.chdir(cwd)
        self.assertEqual(len(files), 10)
        self.assertIn("rtl/dcmp.v", files)
        self.assertNotIn("rtl/lane_group.v", files)
        first, control = spine_mutants.draw(sites, 1)
        again, _ = spine_mutants.draw(sites, 1)
        other, _ = spine_mutants.draw(sites, 2)
        self.assertEqual([s.key() for s in first[:50]], [s.key() for s in again[:50]])
        self.assertNotEqual([s.key() for s in first[:50]], [s.key() for s in other[:50]])
        self.assertTrue(all(site.control for site in control))


class Proofs(unittest.TestCase):
    def test_module_and_resets(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "sample.v")
            with open(path, "w") as out:
                out.write(SAMPLE.replace("input  wire       rst_n,", "input  wire       rst_n,\n    input  wire reset_in_n,"))
            name, inputs = spine_mutants.module_at(path, 20)
        self.assertEqual(name, "sample")
        self.assertEqual(inputs, ["clk", "rst_n", "reset_in_n", "level"])

    def test_verdict_line(self):
        self.assertEqual(spine_mutants.read_proof("ref\nPROOF EQUAL 34 s: EQUIVALENT\n", 0),
                         ("equal", 34.0, "EQUIVALENT"))
        self.assertEqual(spine_mutants.read_proof("PROOF DIFFERENT 26 s: at set_error[0]\n", 1)[0], "different")

    def test_anything_else_is_undecided(self):
        self.assertEqual(spine_mutants.read_proof("", 0)[0], "undecided")
        self.assertEqual(spine_mutants.read_proof("PROOF EQUAL 3 s: EQUIVALENT\n", 2)[0], "undecided")
        self.assertEqual(spine_mutants.read_proof("PROOF DIFFERENT 3 s: x\n", 0)[0], "undecided")
        self.assertEqual(spine_mutants.read_proof("PROOF UNDECIDED 600 s: budget\n", 2)[0], "undecided")
        self.assertEqual(spine_mutants.read_proof("Proof equal\n", 0)[0], "undecided")


if __name__ == "__main__":
    unittest.main()
