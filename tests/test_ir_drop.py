"""The file handling of checks/ir_drop.py, without a layout session."""
import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "ir_drop_bad")
sys.path.insert(0, os.path.join(ROOT, "checks"))
import bump_sources  # noqa: E402
import ir_drop  # noqa: E402

TECH_LEF = """\
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER M7
  TYPE ROUTING ;
  WIDTH 0.032 ;
END M7
"""

DEF = """\
VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - u_group0 lane_group + FIXED ( 0 0 ) N ;
    - u_group1 lane_group + FIXED ( 50000 0 ) N ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 10 10 ) N ;
END COMPONENTS
"""


class IrDropFiles(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as sink:
            sink.write(text)
        return path

    def test_bumps_inside_the_die(self):
        files = ir_drop.bumps([0.0, 0.0, 100.0, 100.0], 50.0, 16.0, self.folder, 0.7)
        vdd = open(files["VDD"]).read().splitlines()
        vss = open(files["VSS"]).read().splitlines()
        self.assertEqual(vdd, ["25.000, 25.000, 16, 0.7", "75.000, 25.000, 16, 0.7",
                               "25.000, 75.000, 16, 0.7", "75.000, 75.000, 16, 0.7"])
        self.assertEqual(vss, ["50.000, 50.000, 16, 0"])

    def test_no_bump_fits(self):
        with self.assertRaises(SystemExit):
            ir_drop.bumps([0.0, 0.0, 10.0, 10.0], 50.0, 16.0, self.folder, 0.7)

    def test_resistances(self):
        lef = self.write("tech.lef", TECH_LEF)
        settings = "".join("set_layer_rc -layer M%d -resistance 1.0E-02\n" % n for n in range(1, 8))
        settings += "".join("set_layer_rc -via V%d -resistance 1.0E-02\n" % n for n in range(1, 9))
        lef_all = self.write("all.lef", "".join(
            "LAYER M%d\n  TYPE ROUTING ;\n  WIDTH 0.02 ;\nEND M%d\n" % (n, n) for n in range(1, 10)))
        ohms = dict(zip(*[iter(ir_drop.resistances(self.write("rc.tcl", settings), lef_all).split())] * 2))
        self.assertAlmostEqual(float(ohms["M1"]), 0.2)
        self.assertAlmostEqual(float(ohms["M9"]), float(ohms["M7"]))
        self.assertAlmostEqual(float(ohms["V8"]), 10.0)
        with self.assertRaises(SystemExit):
            ir_drop.resistances(self.write("rc2.tcl", settings), lef)

    def test_short_wire_settings(self):
        lef = self.write("tech.lef", TECH_LEF)
        with self.assertRaises(SystemExit):
            ir_drop.resistances(os.path.join(CASES, "short_wire_settings.tcl"), lef)

    def test_worst(self):
        path = self.write("VDD.voltage.csv", "Instance,Terminal,Layer,X location,Y location,Voltage\n"
                                             "u_a,VDD,M1,1.0,1.0,0.699\nu_b,VDD,M1,2.0,1.0,0.690\n")
        self.assertAlmostEqual(ir_drop.worst(path, "VDD", 0.7), 0.010)
        path = self.write("VSS.voltage.csv", "Instance,Terminal,Layer,X location,Y location,Voltage\n"
                                             "u_a,VSS,M1,1.0,1.0,0.002\nu_b,VSS,M1,2.0,1.0,0.004\n")
        self.assertAlmostEqual(ir_drop.worst(path, "VSS", 0.7), 0.004)

    def test_unparsed_voltage(self):
        with self.assertRaises(SystemExit):
            ir_drop.worst(os.path.join(CASES, "unparsed_voltage.csv"), "VDD", 0.7)

    def test_missing_voltage_file(self):
        with self.assertRaises(SystemExit):
            ir_drop.worst(os.path.join(self.folder, "none.csv"), "VDD", 0.7)

    def test_unreadable_power(self):
        def_path = self.write("top.def", DEF)
        with self.assertRaises(SystemExit):
            ir_drop.powers(os.path.join(CASES, "unreadable_power.tsv"), [], [], def_path, self.folder)

    def test_block_power(self):
        def_path = self.write("top.def", DEF)
        report = self.write("report.json", '{"figures": {"power_mw": 40.0}}')
        table = self.write("instances.tsv", "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                                            "u_cell\tBUFx2_ASAP7_75t_R\t0\t0\t0\t0.001\n")
        path = ir_drop.powers(table, [("lane_group", report)], [("fakeram_256x64", 3.0)], def_path, self.folder)
        rows = dict(line.split("\t") for line in open(path).read().splitlines())
        self.assertEqual(sorted(rows), ["u_cell", "u_group0", "u_group1"])
        self.assertAlmostEqual(float(rows["u_group1"]), 0.04)

    def test_block_without_power(self):
        def_path = self.write("top.def", DEF)
        report = self.write("report.json", '{"figures": {}}')
        table = self.write("instances.tsv", "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        with self.assertRaises(SystemExit):
            ir_drop.powers(table, [("lane_group", report)], [], def_path, self.folder)


    def test_straps(self):
        text = DEF + """\
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 4780 1071 ) ( 4780 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 17280 1071 ) ( 17280 99000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 4780 ) ( 99000 4780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 7980 1071 ) ( 7980 99000 ) ;
END SPECIALNETS
"""
        found = bump_sources.straps(self.write("grid.def", text), "M9")
        self.assertEqual(found["VDD"], [(4.78, 1.071, 99.0), (17.28, 1.071, 99.0)])
        self.assertEqual(found["VSS"], [(7.98, 1.071, 99.0)])

    def test_no_straps(self):
        with self.assertRaises(SystemExit):
            bump_sources.straps(self.write("bare.def", DEF), "M9")


if __name__ == "__main__":
    unittest.main()
