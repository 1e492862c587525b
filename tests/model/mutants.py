# ==============================================================================
# mutants.py    Faulty variants of the model for sensitivity checks
# ==============================================================================

import skiff_model as model
from skiff_model import Engine, ONE


def swap_halves(values):
    return [values[n ^ 1] for n in range(len(values))]


class ForwardDitOrder(Engine):

    def forward_butterfly(self, a, b, w, f):
        pr = b[0] * w[0] - b[1] * w[1]
        pi = b[0] * w[1] + b[1] * w[0]
        lower = (self.round(a[0] * ONE + pr, 14 + f), self.round(a[1] * ONE + pi, 14 + f))
        upper = (self.round(a[0] * ONE - pr, 14 + f), self.round(a[1] * ONE - pi, 14 + f))
        return lower, upper


class PreAdderMissing(Engine):

    def forward_butterfly(self, a, b, w, f):
        lower = super().forward_butterfly(a, b, w, f)[0]
        upper = super().forward_butterfly(b, (0, 0), w, f)[1]
        return lower, upper


class PostAdderMissing(Engine):

    def inverse_butterfly(self, a, b, w, f):
        lower = super().inverse_butterfly(a, (0, 0), w, f)[0]
        upper = super().inverse_butterfly((0, 0), b, w, f)[0]
        return lower, upper


class InverseDifOrder(Engine):

    def inverse_butterfly(self, a, b, w, f):
        return self.forward_butterfly(a, b, (w[0], -w[1]), f)


class PlainTwiddleInverse(Engine):

    def inverse_butterfly(self, a, b, w, f):
        return super().inverse_butterfly(a, b, (w[0], -w[1]), f)


class ForwardStagesReversed(Engine):

    def forward(self, values, scale, trace=None):
        for s in range(model.STAGES):
            values = self.stage(values, s, scale >> s & 1, self.forward_butterfly)
        return values


class InverseStagesReversed(Engine):

    def inverse(self, values, scale, trace=None):
        for s in range(model.STAGES - 1, -1, -1):
            values = self.stage(values, s, scale >> s & 1, self.inverse_butterfly)
        return values


class ScaleBitsReversed(Engine):

    def forward(self, values, scale, trace=None):
        return super().forward(values, int(format(scale, "010b")[::-1], 2), trace)

    def inverse(self, values, scale, trace=None):
        return super().inverse(values, int(format(scale, "010b")[::-1], 2), trace)


class TruncatingRound(Engine):

    def round(self, x, shift):
        return super().round((x >> shift) << shift, shift)


class WrappingRound(Engine):

    def round(self, x, shift):
        if shift > 0:
            x = (x + (1 << (shift - 1))) >> shift
        return model.to_signed(x, 16)


DATAPATH_MUTANTS = {
    "forward in DIT order":           dict(engine_class=ForwardDitOrder),
    "pre-adder missing":              dict(engine_class=PreAdderMissing),
    "post-adder missing":             dict(engine_class=PostAdderMissing),
    "inverse in DIF order":           dict(engine_class=InverseDifOrder),
    "inverse twiddle not conjugated": dict(engine_class=PlainTwiddleInverse),
    "forward stages reversed":        dict(engine_class=ForwardStagesReversed),
    "inverse stages reversed":        dict(engine_class=InverseStagesReversed),
    "scale bits reversed":            dict(engine_class=ScaleBitsReversed),
    "rounding by truncation":         dict(engine_class=TruncatingRound),
    "twiddle word halves swapped":    dict(tables=lambda t, r: (swap_halves(t), r)),
    "replica word halves swapped":    dict(tables=lambda t, r: (t, [swap_halves(v) for v in r])),
}
