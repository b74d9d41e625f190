# Model variants that break one rule each

from sws_model import MASK32, SOURCE_DEADLINE, Solver, wrap

ROUNDING_SITES = {'increment': 6, 'blend': 10, 'operand': 10, 'result': 4, 'history': 14}
SATURATION_SITES = {'loop': 32, 'negate': 32, 'weight': 32, 'inject': 32, 'operand': 18,
                    'result': 32, 'branch': 32, 'history': 32}

# These saturations cannot clip: the loop sum is at least -2^24, -h is at least -(2^31 - 1),
# and J lies between J_on and J_off because rnd keeps integer bounds.
UNREACHABLE = {('loop', 'low'), ('negate', 'low'), ('weight', 'high'), ('weight', 'low')}


def arithmetic_variant(site, event):
    class Variant(Solver):
        def round(self, name, x, k):
            tie = x & ((1 << k) - 1) == 1 << (k - 1)
            if name == site and tie and (x > 0) == (event == 'tie+'):
                return x >> k if x > 0 else -((-x) >> k)
            return Solver.round(self, name, x, k)

        def saturate(self, name, x, n):
            high = x > (1 << (n - 1)) - 1
            low = x < -(1 << (n - 1))
            if name == site and ((event == 'high' and high) or (event == 'low' and low)):
                return wrap(x, n)
            return Solver.saturate(self, name, x, n)

    return Variant


class MergeLowSideFirst(Solver):
    def merge(self, edges_a, edges_b):
        boundaries = [(t, 0, level) for t, level in edges_a] + [(t, 1, level) for t, level in edges_b]
        boundaries.sort(key=lambda item: (item[0], -item[1]))
        return boundaries


class NoSkipOfEqualNodes(Solver):
    def add_term(self, acc, x, p, n):
        if not self.grounded(p):
            acc[p - 1] = self.saturate('inject', acc[p - 1] - x, 32)
        if not self.grounded(n):
            acc[n - 1] = self.saturate('inject', acc[n - 1] + x, 32)


class LegsBeforeBranches(Solver):
    def inject(self, branch_terms, leg_terms, source_terms, record):
        return Solver.inject(self, leg_terms, branch_terms, source_terms, record)


class SourcesFirst(Solver):
    def inject(self, branch_terms, leg_terms, source_terms, record):
        acc = [0] * 24
        for x, p, n in source_terms + branch_terms + leg_terms:
            self.add_term(acc, x, p, n)
        record.acc_before_sources = list(acc)
        return acc


class LateSourceUsed(Solver):
    def source_value(self, value, late):
        return value


def deadline_variant(shift):
    class Variant(Solver):
        def take_source(self, word, gap):
            record = self.body[1]
            self.body[2] += gap + 1
            k = len(record.sources)
            late = self.body[2] > SOURCE_DEADLINE + shift + k
            if late:
                self.flag(6)
            record.sources.append(wrap(word, 32))
            record.late.append(late)
            if len(record.sources) == 8:
                self.body = None
                self.run_step(record)

    return Variant


class ThirdEdgeReplaces(Solver):
    def take_edge(self, word):
        switch = (word >> 24) & 15
        edges = self.edges[switch]
        time = word & 0x3FF
        if len(edges) == 2 and time > edges[0][0]:
            self.flag(2)
            edges[1] = (time, (word >> 16) & 1)
            return
        Solver.take_edge(self, word)


class EqualTimeAccepted(Solver):
    def take_edge(self, word):
        switch = (word >> 24) & 15
        edges = self.edges[switch]
        time = word & 0x3FF
        if len(edges) == 1 and time == edges[0][0]:
            edges.append((time, (word >> 16) & 1))
            return
        Solver.take_edge(self, word)


class OrderBeforeCount(Solver):
    def take_edge(self, word):
        switch = (word >> 24) & 15
        edges = self.edges[switch]
        if len(edges) == 2 and (word & 0x3FF) <= edges[-1][0]:
            self.flag(3)
            return
        Solver.take_edge(self, word)


class RangeBeforeCommit(Solver):
    def take_config(self, word):
        target = (word >> 26) & 3
        start = (word >> 16) & 0x3FF
        count = word & 0x3F
        if self.commit_pending and not self.packet_valid(target, start, count):
            self.flag(4)
        Solver.take_config(self, word)


class LastErrorKept(Solver):
    def flag(self, code):
        self.error = True
        self.code = code


class PayloadAfterCommitWritten(Solver):
    def take_config(self, word):
        Solver.take_config(self, word)
        if self.body is not None and self.packet_valid(*self.body[1:4]):
            self.body[4] = True


class SwapAfterStep(Solver):
    def take_marker(self):
        pending = self.commit_pending
        self.commit_pending = False
        Solver.take_marker(self)
        self.commit_pending = pending

    def run_step(self, record):
        Solver.run_step(self, record)
        if self.commit_pending:
            self.active ^= 1
            self.configured = True
            self.commit_pending = False


class SecondCommitCancels(Solver):
    def accept(self, word, gap=0):
        if self.body is None and (word & MASK32) >> 28 == 4 and self.commit_pending:
            self.last_write = None
            self.commit_pending = False
            return
        Solver.accept(self, word, gap)


def reset_keeps(*names):
    class Variant(Solver):
        def reset(self, write_settled=True):
            kept = {name: getattr(self, name) for name in names if hasattr(self, name)}
            Solver.reset(self, write_settled)
            for name, value in kept.items():
                setattr(self, name, value)

    return Variant


class NoFirstStepFlag(Solver):
    def reset(self, write_settled=True):
        kept = getattr(self, 'history', None)
        Solver.reset(self, write_settled)
        if kept is not None:
            self.history = kept

    def run_step(self, record):
        self.first_step = False
        Solver.run_step(self, record)


class NoClamp(Solver):
    def loop(self, current, conduct, inc_c, inc_n):
        x = inc_c if conduct else inc_n
        total = self.saturate('loop', current + x, 32)
        return total, int(total > 0)


class ConductionIgnored(Solver):
    def loop(self, current, conduct, inc_c, inc_n):
        return Solver.loop(self, current, 1, inc_c, inc_n)


class LevelsNotCarried(Solver):
    def run_step(self, record):
        record.levels = [0] * len(record.levels)
        Solver.run_step(self, record)


class OntimeIgnoresStartLevel(Solver):
    def ontime(self, level, edges):
        return Solver.ontime(self, 0, edges)


class DisabledHistoryKept(Solver):
    def update_history(self, kind, j, g, vp, vn):
        return Solver.update_history(self, 1, j, g, vp, vn)


class NegatedHistoryNotNegated(Solver):
    def weight(self, kind, history, ontime):
        return Solver.weight(self, 1 if kind == 2 else kind, history, ontime)


class LanesReversed(Solver):
    def matrix_word(self, group, column):
        word = Solver.matrix_word(self, group, column)
        lanes = [(word >> (18 * lane)) & 0x3FFFF for lane in range(8)]
        return sum(value << (18 * (7 - lane)) for lane, value in enumerate(lanes))


class ClearIgnored(Solver):
    def accept(self, word, gap=0):
        if self.body is None and (word & MASK32) >> 28 == 5:
            self.last_write = None
            return
        Solver.accept(self, word, gap)


def all_variants():
    variants = {}
    for site in ROUNDING_SITES:
        for event in ('tie+', 'tie-'):
            variants['%s %s' % (site, event)] = arithmetic_variant(site, event)
    for site in SATURATION_SITES:
        for event in ('high', 'low'):
            if (site, event) not in UNREACHABLE:
                variants['sat %s %s' % (site, event)] = arithmetic_variant(site, event)
    variants.update({
        'merge low side first': MergeLowSideFirst,
        'no skip of p == n': NoSkipOfEqualNodes,
        'legs before branches': LegsBeforeBranches,
        'sources first': SourcesFirst,
        'late source used': LateSourceUsed,
        'deadline one later': deadline_variant(1),
        'deadline one earlier': deadline_variant(-1),
        'third edge replaces': ThirdEdgeReplaces,
        'equal time accepted': EqualTimeAccepted,
        'order error before count error': OrderBeforeCount,
        'range error before commit error': RangeBeforeCommit,
        'last error kept': LastErrorKept,
        'payload after commit written': PayloadAfterCommitWritten,
        'swap after the step': SwapAfterStep,
        'second commit cancels': SecondCommitCancels,
        'reset keeps levels': reset_keeps('levels'),
        'reset keeps leg state': reset_keeps('currents', 'conduct'),
        'reset keeps active half': reset_keeps('active'),
        'reset keeps configured': reset_keeps('configured'),
        'reset keeps commit': reset_keeps('commit_pending'),
        'no first-step flag': NoFirstStepFlag,
        'no clamp': NoClamp,
        'conduction bit ignored': ConductionIgnored,
        'levels not carried': LevelsNotCarried,
        'on-time ignores start level': OntimeIgnoresStartLevel,
        'disabled history kept': DisabledHistoryKept,
        'negated history not negated': NegatedHistoryNotNegated,
        'lanes reversed': LanesReversed,
        'status clear ignored': ClearIgnored,
    })
    return variants
