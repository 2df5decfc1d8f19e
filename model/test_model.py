import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nlf_model as nlf  # noqa: E402


def zero_weights(**changes):
    fields = {name: np.zeros(shape, np.int64) for name, shape in nlf.SHAPES.items()}
    fields.update({name: np.asarray(value, np.int64) for name, value in changes.items()})
    return nlf.WeightSet(**fields)


class Arithmetic(unittest.TestCase):
    def test_normalization(self):
        activations = nlf.layer_input(np.array([[0, 3, 4, 514, 1023]]), -7)
        self.assertEqual(activations[0, :, 0].tolist(), [-128, -128, -127, 0, 127])
        self.assertEqual(activations[0, :, 1].tolist(), [-7] * 5)
        self.assertFalse(activations[..., 2:].any())

    def test_qp_plane(self):
        weights = zero_weights(g=[127, -7, -1, 0], o=[127, 5, 0, 0],
                               k=[[0] * 4, [3, -2, 0, 127], [0] * 4, [0] * 4])
        self.assertEqual(nlf.qp_condition(weights, 63, 0)[0], 127)
        plane, offsets = nlf.qp_condition(weights, 40, 1)
        self.assertEqual(plane, -65)
        self.assertEqual(offsets.tolist(), [24, -16, 0, 1016])
        self.assertEqual(nlf.qp_condition(weights, 1, 2)[0], -1)

    def test_one_output(self):
        activations = np.zeros((3, 3, 8), np.int64)
        activations[..., 0] = np.arange(1, 10).reshape(3, 3)
        activations[..., 1] = 2
        w = np.zeros((4, 9, 8, 8), np.int64)
        w[0, :, 0, 0] = np.arange(1, 10)
        w[0, :, 0, 1] = -1
        w[0, 4, 1, 0] = 1
        w[0, :, 2, 0] = 1
        weights = zero_weights(w=w, bias=[[33, -20, 0, 0, 0, 0, 0, 0]] + [[0] * 8] * 3,
                               m=[[3, 7, 9, 0, 0, 0, 0, 0]] + [[0] * 8] * 3,
                               sh=[0, 0, 0, 0])
        out, raw = nlf.layer(activations, weights, 0, 10)
        self.assertEqual(raw.shape, (1, 1, 8))
        self.assertEqual(raw[0, 0, :3].tolist(), [930, -35, 495])
        weights.sh[0] = 2
        out, raw = nlf.layer(activations, weights, 0, 10)
        self.assertEqual(raw[0, 0, :3].tolist(), [232, -9, 123])
        self.assertEqual(out[0, 0, :3].tolist(), [127, 0, 123])

    def test_requantization(self):
        self.assertEqual(nlf.requantize(-7, 3, 2), -6)
        self.assertEqual(nlf.requantize(100, 255, 0), 25500)
        self.assertEqual(nlf.requantize(-1, 1, 31), -1)

    def test_head(self):
        a4 = np.array([[[10, 0, 127, 3, 0, 0, 0, 1]]], np.int64)
        weights = zero_weights(wh=[[2, 5, -1, 4, 0, 0, 0, -100], [100] * 8], bh=[50, 0],
                               mh=[3, 1], shh=[2, 0])
        residuals, raw = nlf.heads(a4, weights)
        self.assertEqual(raw[:, 0, 0].tolist(), [-109, 14100])
        self.assertEqual(residuals[:, 0, 0].tolist(), [-109, 127])

    def test_candidate(self):
        recon = np.array([[1020, 5, 500]])
        residuals = np.array([[[100, -50, -1]], [[0, 0, 0]]])
        weights = zero_weights(scale=[[3, 5, 0, 0], [0, 0, 0, 0]])
        cands = nlf.candidates(recon, residuals, weights)
        self.assertEqual(cands.shape, (9, 1, 3))
        self.assertEqual(cands[0].tolist(), [[1020, 5, 500]])
        self.assertEqual(cands[1].tolist(), [[1023, 0, 499]])
        self.assertEqual(cands[2].tolist(), [[1023, 0, 499]])
        self.assertEqual(cands[3].tolist(), [[1020, 5, 500]])

    def test_decision_tie(self):
        totals = np.array([100, 90, 80, 500, 500, 500, 500, 500, 500])
        self.assertEqual(nlf.decide(totals, 5, [0, 2, 4, 0, 0, 0, 0, 0, 0])[0], 0)
        totals = np.array([100, 50, 50, 60, 500, 500, 500, 500, 500])
        self.assertEqual(nlf.decide(totals, 0, [0] * 9)[0], 1)
        self.assertEqual(nlf.decide(totals, 1, [0, 9, 1, 0, 0, 0, 0, 0, 0])[0], 2)

    def test_field_layout(self):
        bias = np.zeros((4, 8), np.int64)
        bias[1, 3] = -2
        words = zero_weights(bias=bias, sh=[31, 0, 0, 0]).to_words()
        self.assertEqual(words[36], 0xFFFE << 176)
        self.assertEqual(words[37], 31 << 256)
        noisy = zero_weights(bias=bias, sh=[31, 0, 0, 0]).to_words(np.random.default_rng(1))
        parsed = nlf.WeightSet.from_words(noisy)
        self.assertEqual(parsed.bias[1, 3], -2)
        self.assertEqual(parsed.sh.tolist(), [31, 0, 0, 0])


def sample(row, column):
    return (13 * row + column) & 1023


class Padding(unittest.TestCase):
    """128 x 104 picture: two blocks a row, the second CTU row holds 40 rows."""

    @classmethod
    def setUpClass(cls):
        rows, columns = np.mgrid[0:128, 0:128]
        picture = sample(rows, columns)
        picture[104:] = 1000
        framer = nlf.Framer()
        cls.padded = {}
        for by in range(2):
            for bx in range(2):
                area = picture[64 * by:64 * by + 64, 64 * bx:64 * bx + 64]
                block = nlf.WestBlock(area, area, 0, 0, bx == 0, bx == 1, by == 0, 5 if by else 0)
                for done, padded in framer.push(block):
                    cls.padded[(done.column, by)] = padded

    def at(self, bx, by, x, y):
        return int(self.padded[(bx, by)][y + 4, x + 4])

    def test_left_and_top_of_picture(self):
        self.assertEqual(self.at(0, 0, -4, -4), sample(0, 0))
        self.assertEqual(self.at(0, 0, -1, 10), sample(10, 0))
        self.assertEqual(self.at(0, 0, 20, -3), sample(0, 20))

    def test_right_of_picture(self):
        self.assertEqual(self.at(1, 0, 67, 5), sample(5, 127))
        self.assertEqual(self.at(1, 0, 66, -2), sample(0, 127))

    def test_neighbour_halo(self):
        self.assertEqual(self.at(0, 0, 64, 7), sample(7, 64))
        self.assertEqual(self.at(1, 0, -1, 7), sample(7, 63))
        self.assertEqual(self.at(1, 1, -4, -4), sample(60, 60))

    def test_ctu_row_boundary(self):
        self.assertEqual(self.at(0, 0, 3, 64), sample(63, 3))
        self.assertEqual(self.at(0, 0, 3, 67), sample(63, 3))
        self.assertEqual(self.at(0, 1, 3, -1), sample(63, 3))
        self.assertEqual(self.at(1, 1, 67, -4), sample(60, 127))

    def test_bottom_of_picture(self):
        self.assertEqual(self.at(0, 1, 8, 39), sample(103, 8))
        self.assertEqual(self.at(0, 1, 8, 40), sample(103, 8))
        self.assertEqual(self.at(1, 1, 67, 67), sample(103, 127))
        self.assertEqual(self.at(0, 1, 64, 50), sample(103, 64))


class Ring(unittest.TestCase):
    def test_refusals_after_commit(self):
        model = nlf.Nlf()
        model.reset_both(100)
        model.wait(400)
        for address in range(nlf.ADDR_LAMBDA, nlf.ADDR_RATE + nlf.CANDIDATES):
            model.ring(True, address, 100, queued=True)
        model.wait(400)
        self.assertEqual(model.ring(True, nlf.ADDR_COMMIT, 1, queued=True)[0], "taken")
        self.assertEqual(model.ring(True, nlf.ADDR_LAMBDA, 7, queued=True)[0], "refused")
        model.wait(400)
        self.assertEqual(model.ring(True, nlf.ADDR_COMMIT, 1, queued=True)[0], "taken")
        self.assertEqual(model.ring(True, nlf.ADDR_COMMIT, 1, queued=True)[0], "refused")
        model.wait(400)
        _, value, mask = model.ring(False, nlf.ADDR_STATUS)
        self.assertEqual(mask & 0xC01, 0xC01)
        self.assertEqual(value & 0xC01, 0xC00)
        self.assertEqual(model.ring(False, nlf.ADDR_LAMBDA)[1:], (100, 0xFFFFFFFF))
    def test_flit(self):
        model = nlf.Nlf()
        model.reset_both(100)
        model.wait(400)
        request = 0x0000 << 40 | 0x12345678
        self.assertEqual(nlf.ring_flit(model, request), 1 << 63 | nlf.ID_VALUE)
        request = 1 << 62 | nlf.ADDR_WADDR << 40 | 0x45
        self.assertEqual(nlf.ring_flit(model, request), 1 << 63 | request)
        self.assertEqual(model.ring(False, nlf.ADDR_WADDR)[1], 5)


# Head 0 at scale 16 lifts every sample by 100, so a source 100 above the
# reconstruction makes candidate 1 the only one without distortion.
LIFT = zero_weights(bh=[100, -100], mh=[1, 1], scale=[[16, 0, 0, 0], [0, 0, 0, 0]])


def lifted_block(off):
    recon = np.random.default_rng(5).integers(200, 800, (64, 64))
    return nlf.WestBlock(recon, recon + 100, 30, 0, 1, 1, 1, 0, off)


def started(params=True):
    model = nlf.Nlf()
    model.reset_both(100)
    model.wait(400)
    if params:
        model.active, model.params_valid, model.active_trusted = LIFT, True, True
        model.copies[0] = ([0] * 64, [0] * nlf.CANDIDATES)
    return model


def east_fields(beats):
    """Candidate, forced and the leftmost sample of each beat of the first row."""
    first = beats[0]
    return first >> 40 & 15, first >> 46 & 1, [beat & 1023 for beat in beats[:16]]


def first_row(samples):
    return [int(sample) for sample in samples[0, ::4]]


class Control(unittest.TestCase):
    def test_register(self):
        model = started()
        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (0, 0xFFFFFFFF))
        model.ring(True, nlf.ADDR_CONTROL, 0xFFFFFFFF)
        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (1, 0xFFFFFFFF))
        model.ring(True, nlf.ADDR_CONTROL, 0xFFFFFFFE)
        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (0, 0xFFFFFFFF))

    def test_resets(self):
        model = started()
        model.ring(True, nlf.ADDR_CONTROL, 1)
        model.reset_core(136)
        model.wait(400)
        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (1, 0xFFFFFFFF))
        model.reset_ring(4)
        model.wait(400)
        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (0, 0xFFFFFFFF))

    def test_unknown_before_ring_reset(self):
        model = nlf.Nlf()
        self.assertEqual(model._read(nlf.ADDR_CONTROL, model.time.now), (0, 0xFFFFFFFE))

    def test_sob_bit(self):
        beats = lifted_block(True).beats(np.random.default_rng(2))
        self.assertEqual(beats[0] >> 95, 1)
        self.assertEqual(beats[0] >> 80 & 0x7FFF, lifted_block(False).beats()[0] >> 80)
        self.assertTrue(nlf.WestBlock.from_beats(beats).off)
        self.assertFalse(nlf.WestBlock.from_beats(lifted_block(False).beats()).off)


class Off(unittest.TestCase):
    def send(self, model, off=True, **options):
        west = lifted_block(off)
        model.block(west, **options)
        return west, model.finish()[-1]

    def test_filtered(self):
        west, east = self.send(started(), off=False)
        self.assertEqual(east_fields(east), (1, 0, first_row(west.recon + 100)))

    def test_needs_off_enable(self):
        plain = self.send(started(), off=False)[1]
        west, east = self.send(started())
        self.assertIs(west.off_tag, False)
        self.assertEqual(east, plain)

    def test_candidate_zero_not_forced(self):
        model = started()
        model.ring(True, nlf.ADDR_CONTROL, 1)
        model.wait(400)
        west, east = self.send(model)
        self.assertIs(west.off_tag, True)
        self.assertEqual(east_fields(east), (0, 0, first_row(west.recon)))

    def test_forced_stays_forced(self):
        model = started(params=False)
        model.params_valid = False
        model.ring(True, nlf.ADDR_CONTROL, 1)
        model.wait(400)
        west, east = self.send(model)
        self.assertIs(west.off_tag, True)
        self.assertEqual(east_fields(east)[:2], (0, 1))

    def test_window_edges(self):
        for edge, seen in ((1, False), (2, None), (3, True), (9, True)):
            model = started()
            model.ring(True, nlf.ADDR_CONTROL, 1, queued=True)
            west, east = self.send(model, edge=edge)
            self.assertIs(west.off_tag, seen, edge)
            if seen is None:
                self.assertEqual(east_fields(east)[:2], (1, 0))
                self.assertEqual(east_fields(model.east_alt[west.east_index])[:2], (0, 0))

    def test_window_from_timeline(self):
        model = started()
        model.ring(True, nlf.ADDR_CONTROL, 1, queued=True)
        self.assertIsNone(self.send(model, now=True)[0].off_tag)
        model = started()
        model.ring(True, nlf.ADDR_CONTROL, 1, queued=True)
        model.wait(3)
        self.assertIs(self.send(model, now=True)[0].off_tag, True)

    def test_ring_reset_window(self):
        for edge, seen in ((1, True), (2, None), (3, False)):
            model = started()
            model.ring(True, nlf.ADDR_CONTROL, 1)
            model.wait(400)
            model.reset_ring(4, early=True)
            self.assertIs(self.send(model, edge=edge)[0].off_tag, seen, edge)

    def test_edge_needs_change(self):
        model = started()
        model.ring(True, nlf.ADDR_CONTROL, 1)
        with self.assertRaises(AssertionError):
            model.block(lifted_block(True), edge=3)


class Beats(unittest.TestCase):
    def test_round_trip(self):
        rng = np.random.default_rng(3)
        recon = rng.integers(0, 1024, (64, 64))
        source = rng.integers(0, 1024, (64, 64))
        block = nlf.WestBlock(recon, source, 45, 3, 1, 0, 1, 7)
        beats = block.beats(rng)
        self.assertEqual(beats[1] >> 88 & 1, 0)
        self.assertEqual((beats[17] & 1023, beats[17] >> 40 & 1023), (recon[1, 4], source[1, 4]))
        again = nlf.WestBlock.from_beats(beats)
        self.assertTrue(np.array_equal(again.recon, recon))
        self.assertEqual((again.qp, again.slice, again.row0, again.row_last, again.ctu0,
                          again.rows, again.picture_rows), (45, 3, True, False, True, 7, 56))

    def test_quadrant_windows(self):
        layer2 = np.arange(68 * 68).reshape(68, 68)
        windows = nlf.BlockResult.quadrants(layer2)
        self.assertEqual([w.shape for w in windows], [(36, 36)] * 4)
        self.assertEqual(windows[3][0, 0], layer2[32, 32])


if __name__ == "__main__":
    unittest.main()
