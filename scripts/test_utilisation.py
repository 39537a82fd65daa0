#!/usr/bin/env python3
# Placed cell count of the utilisation script on small netlists
import json
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilisation  # noqa: E402

HYPERRAM = "prototype.subsystem.hyperram"
SCHEDULER = "prototype.subsystem.scheduler"


def comb(nets, src=""):
    cell = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X1/Y1/SLICEA"},
            "connections": {"A": [nets[0]], "Z": [nets[1]]}}
    if src:
        cell["attributes"]["src"] = src
    return cell


def flop(nets):
    return {"type": "TRELLIS_FF", "attributes": {}, "connections": {"DI": [nets[0]], "Q": [nets[1]]}}


def count(cells):
    """Run the placed count on a one-module netlist and return the slice logic cells by unit."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "routed.json")
        with open(path, "w") as handle:
            json.dump({"modules": {"rme_top": {"cells": cells}}}, handle)
        comb_cells, by_neighbour, _, to_integration = utilisation.placed(path)
    return comb_cells, by_neighbour, to_integration


class PlacedCount(unittest.TestCase):
    def test_flooded_names_follow_their_neighbours(self):
        # A scheduler register drives a chain of three LUTs into another scheduler
        # register, and autoname named the chain after a HyperRAM synchronizer
        flood = HYPERRAM + ".ready_cross.stage[0]_TRELLIS_FF_DI_Q_LUT4_A"
        cells = {
            SCHEDULER + ".fetcher.count_TRELLIS_FF_Q": flop([1, 2]),
            flood: comb([2, 3]),
            flood + "_Z_LUT4_B": comb([3, 4]),
            flood + "_Z_LUT4_B_Z_LUT4_C": comb([4, 5]),
            SCHEDULER + ".fetcher.total_TRELLIS_FF_Q": flop([5, 6]),
            SCHEDULER + ".fetcher.total_LUT4_Z": comb([6, 7]),
            HYPERRAM + ".arbiter.accept_LUT4_Z": comb([8, 9]),
        }
        comb_cells, by_neighbour, to_integration = count(cells)
        print("test_utilisation: flooded chain: %s" % comb_cells)
        self.assertEqual(comb_cells[3], 4)
        self.assertEqual(comb_cells[2], 1)
        self.assertEqual(by_neighbour[3], 3)
        self.assertEqual(to_integration, 0)

    def test_added_carry_cell_and_source_file(self):
        # A carry cell that nextpnr added sits between a LUT named after its own output
        # and a carry whose flooded name belongs to another unit but whose source does not
        cells = {
            SCHEDULER + ".walker.sum_LUT4_Z": comb([1, 2]),
            "$nextpnr_CCU2C_7$CCU2_COMB0": comb([2, 3]),
            HYPERRAM + ".sequencer.edge_LUT4_A_Z_CCU2C_B0$CCU2_COMB0":
                comb([3, 4], "rtl/scheduler/rme_scheduler_walker.v:12.3-12.9"),
            "link_left_lane_p_LUT4_A_Z_LUT4_B": comb([10, 11]),
        }
        comb_cells, by_neighbour, to_integration = count(cells)
        print("test_utilisation: added carry and source file: %s, %d to integration" % (comb_cells, to_integration))
        self.assertEqual(comb_cells[3], 3)
        self.assertEqual(by_neighbour[3], 1)
        self.assertEqual(to_integration, 1)

    def test_names_without_autoname_steps_fail(self):
        cells = {SCHEDULER + ".walker.sum": comb([1, 2]), HYPERRAM + ".arbiter.accept": comb([2, 3])}
        with self.assertRaises(SystemExit):
            count(cells)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=0).result
    if result.wasSuccessful():
        print("PASS test_utilisation: %d tests" % result.testsRun)
    else:
        print("FAIL test_utilisation: %d of %d tests failed" % (len(result.failures) + len(result.errors),
                                                                  result.testsRun))
        sys.exit(1)
