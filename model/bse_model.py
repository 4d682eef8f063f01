import heapq
from dataclasses import dataclass, field

# FORMATS
STREAMS = 8
DOC_MASK = 0xFFFFFF
END_DOC = 0xFFFFFF
SCORE_MASK = 0x3FFFFF
TERM_MASK = 0x7FFFF
KEY_EMPTY = 0
BURST_BEATS = 8

TYPE_TABLE = 0x1
TYPE_OPEN = 0x2
TYPE_CLOSE = 0x3
TYPE_PAYLOAD = 0xC

BEAT_VALID = 1 << 63
BEAT_FINAL = 1 << 62
BEAT_ERROR = 1 << 61


class BoundRuleError(Exception):
    pass


class CaseError(Exception):
    pass


# ARITHMETIC
def ratio(tf, k1p1, k_value):
    if tf == 0:
        return 0
    numerator = tf * k1p1
    denominator = tf * 256 + k_value
    return (numerator << 10) // denominator


def term_score(idf, ratio_value):
    return (idf * ratio_value) >> 9


def term(tf, idf, k1p1, k_value):
    return term_score(idf, ratio(tf, k1p1, k_value))


def make_key(score, doc):
    return (score << 24) | (~doc & DOC_MASK)


def key_score(key):
    return key >> 24


def key_doc(key):
    return ~key & DOC_MASK


# POSTINGS
@dataclass(frozen=True)
class Posting:
    doc: int
    tf: int
    length: int
    last: int

    @property
    def is_end_marker(self):
        return self.doc == END_DOC and self.last == 1

    def word(self):
        return (self.last << 40) | (self.length << 32) | (self.tf << 24) | self.doc


def end_marker(tf=0, length=0):
    return Posting(END_DOC, tf, length, 1)


def unpack_posting(word):
    return Posting(word & DOC_MASK, (word >> 24) & 0xFF, (word >> 32) & 0xFF, (word >> 40) & 1)


# COMMAND WORDS
def word_type(word):
    return (word >> 60) & 0xF


def table_header(start, count, junk=0):
    return (TYPE_TABLE << 60) | (junk & 0x0FFFFFFFFFFE0000) | ((count & 0x1FF) << 8) | (start & 0xFF)


def table_payload(low, high, junk=0):
    return (TYPE_PAYLOAD << 60) | (junk & 0x0FFFFFFF00000000) | ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def table_packet(start, values, junk=0):
    words = [table_header(start, len(values), junk)]
    for j in range(0, len(values), 2):
        high = values[j + 1] if j + 1 < len(values) else (junk & 0xFFFF)
        words.append(table_payload(values[j], high, junk))
    return words


def open_header(k, mask, k1p1, junk=0):
    ignored = junk & 0x0FFFFC00FF00FE00
    return (TYPE_OPEN << 60) | ignored | ((k1p1 & 0x3FF) << 32) | ((mask & 0xFF) << 16) | (k & 0x1FF)


def open_payload(idf, bound, junk=0):
    ignored = junk & 0x0FF80000FFFF0000
    return (TYPE_PAYLOAD << 60) | ignored | ((bound & TERM_MASK) << 32) | (idf & 0xFFFF)


def open_packet(query, junk=0):
    words = [open_header(query.k, query.mask, query.k1p1, junk)]
    for s in range(STREAMS):
        if query.mask >> s & 1:
            words.append(open_payload(query.idf[s], query.bound[s], junk))
    return words


def close_word(junk=0):
    return (TYPE_CLOSE << 60) | (junk & 0x0FFFFFFFFFFFFFFF)


def payload_word(value=0):
    return (TYPE_PAYLOAD << 60) | (value & 0x0FFFFFFFFFFFFFFF)


# QUERY
@dataclass
class Query:
    k: int
    mask: int
    k1p1: int
    idf: list = field(default_factory=lambda: [0] * STREAMS)
    bound: list = field(default_factory=lambda: [0] * STREAMS)

    def active(self):
        return [s for s in range(STREAMS) if self.mask >> s & 1]


@dataclass
class Document:
    doc: int
    present: int
    tf: list
    length: int


def merge(postings):
    """Documents of one query in merge order from each active stream's postings."""
    documents = {}
    for s in sorted(postings):
        previous = -1
        for posting in postings[s]:
            if posting.is_end_marker:
                continue
            if posting.doc == END_DOC:
                raise CaseError(f"stream {s}: doc 0xFFFFFF without last")
            if posting.doc <= previous:
                raise CaseError(f"stream {s}: doc IDs not strictly increasing at {posting.doc:#x}")
            previous = posting.doc
            entry = documents.get(posting.doc)
            if entry is None:
                # streams are visited in ascending order, so the first one seen is the lowest present stream
                entry = Document(posting.doc, 0, [0] * STREAMS, posting.length)
                documents[posting.doc] = entry
            entry.present |= 1 << s
            entry.tf[s] = posting.tf
    return [documents[d] for d in sorted(documents)]


def document_score(entry, query, table):
    k_value = table_value(table, entry.length)
    score = 0
    for s in query.active():
        if entry.present >> s & 1:
            score += term(entry.tf[s], query.idf[s], query.k1p1, k_value)
    assert score <= SCORE_MASK
    return score


def table_value(table, index):
    value = table[index]
    if value is None:
        raise CaseError(f"table entry {index} read before it was loaded")
    return value


def bound_floor(query, postings, table):
    """Smallest legal upper bound per active term under the host rule."""
    lengths = {p.length for s in query.active() for p in postings[s] if not p.is_end_marker}
    if not lengths:
        return {s: 0 for s in query.active()}
    k_min = min(table_value(table, length) for length in lengths)
    floors = {}
    for s in query.active():
        tfs = [p.tf for p in postings[s] if not p.is_end_marker]
        tf_max = max(tfs) if tfs else 0
        floors[s] = term(tf_max, query.idf[s], query.k1p1, k_min)
    return floors


def bound_violations(query, postings, table):
    floors = bound_floor(query, postings, table)
    return [(s, query.bound[s], floors[s]) for s in query.active() if query.bound[s] < floors[s]]


def top_keys(documents, query, table):
    keys = sorted((make_key(document_score(d, query, table), d.doc) for d in documents), reverse=True)
    return sorted(keys[:query.k])


def result_beats(keys, error):
    bursts = max(1, -(-len(keys) // BURST_BEATS))
    beats = []
    for index in range(bursts * BURST_BEATS):
        final = index >= (bursts - 1) * BURST_BEATS
        beat = BEAT_FINAL if final else 0
        if final and error:
            beat |= BEAT_ERROR
        if index < len(keys):
            beat |= BEAT_VALID | (key_score(keys[index]) << 24) | key_doc(keys[index])
        beats.append(beat)
    return beats


def filter_statistics(scores_in_order, k, lag=0):
    """Pre-filter passes after the heap fills, against a root that is `lag` documents late."""
    heap = []
    roots = []
    passes = 0
    issued = 0
    for index, key in enumerate(scores_in_order):
        roots.append(heap[0] if len(heap) >= k else KEY_EMPTY)
        seen_root = roots[max(0, index - lag)]
        if index >= k:
            issued += 1
            if key > seen_root:
                passes += 1
        if len(heap) < k:
            heapq.heappush(heap, key)
        elif key > heap[0]:
            heapq.heapreplace(heap, key)
    return passes, issued


# COMMAND STATE MACHINE
class Engine:
    def __init__(self, strict_bounds=True):
        self.table = [None] * 256
        self.strict_bounds = strict_bounds
        self.violations = []
        self.queries = []
        self.reset()

    def reset(self):
        self.state = "IDLE"
        self.packet = None
        self.error = False
        self.query = None

    def load_streams(self, streams):
        self.streams = [list(stream) for stream in streams]
        self.cursor = [0] * STREAMS

    def _raise_error(self):
        self.error = True

    def _end_packet(self):
        if self.packet is not None and self.packet["kind"] in ("TABLE", "OPEN") and self.packet["remaining"] > 0:
            self._raise_error()
        self.packet = None

    def command(self, word):
        """Accept one command word; returns the beats it produces (CLOSE only)."""
        kind = word_type(word)
        if kind == TYPE_PAYLOAD:
            self._payload(word)
            return []
        self._end_packet()
        if kind == TYPE_TABLE:
            start = word & 0xFF
            count = (word >> 8) & 0x1FF
            if self.state != "IDLE" or count == 0 or start + count > 256:
                self._raise_error()
                self.packet = {"kind": "DROP"}
            else:
                self.packet = {"kind": "TABLE", "index": start, "left": count, "remaining": (count + 1) // 2}
            return []
        if kind == TYPE_OPEN:
            k = word & 0x1FF
            mask = (word >> 16) & 0xFF
            k1p1 = (word >> 32) & 0x3FF
            if self.state != "IDLE" or k == 0 or mask == 0:
                self._raise_error()
                self.packet = {"kind": "DROP"}
            else:
                query = Query(k, mask, k1p1)
                self.packet = {"kind": "OPEN", "query": query, "terms": query.active(),
                               "remaining": bin(mask).count("1")}
            return []
        if kind == TYPE_CLOSE:
            if self.state != "QUERY":
                self._raise_error()
                self.packet = {"kind": "DROP"}
                return []
            return self._close()
        self._raise_error()
        self.packet = {"kind": "DROP"}
        return []

    def _payload(self, word):
        packet = self.packet
        if packet is None or packet["kind"] in ("TABLE", "OPEN") and packet["remaining"] == 0:
            self._raise_error()
            self.packet = None
            return
        if packet["kind"] == "DROP":
            return
        if packet["kind"] == "TABLE":
            for half in range(2):
                if packet["left"] > 0:
                    self.table[packet["index"]] = (word >> (16 * half)) & 0xFFFF
                    packet["index"] += 1
                    packet["left"] -= 1
            packet["remaining"] -= 1
            if packet["remaining"] == 0:
                self.packet = {"kind": "TABLE", "remaining": 0}
            return
        query = packet["query"]
        s = packet["terms"][len(packet["terms"]) - packet["remaining"]]
        query.idf[s] = word & 0xFFFF
        query.bound[s] = (word >> 32) & TERM_MASK
        packet["remaining"] -= 1
        if packet["remaining"] == 0:
            self.packet = {"kind": "OPEN", "remaining": 0}
            self._open(query)

    def _open(self, query):
        self.state = "QUERY"
        self.query = query
        postings = {}
        for s in query.active():
            taken = []
            while True:
                if self.cursor[s] >= len(self.streams[s]):
                    raise CaseError(f"stream {s} has no last posting for query {len(self.queries)}")
                posting = self.streams[s][self.cursor[s]]
                self.cursor[s] += 1
                taken.append(posting)
                if posting.last:
                    break
            postings[s] = taken
        self.postings = postings

    def _close(self):
        query = self.query
        violations = bound_violations(query, self.postings, self.table)
        if violations:
            self.violations.extend(violations)
            if self.strict_bounds:
                raise BoundRuleError(f"bound below the host rule: {violations}")
        documents = merge(self.postings)
        keys = top_keys(documents, query, self.table)
        beats = result_beats(keys, self.error)
        self.queries.append({"query": query, "documents": documents, "keys": keys})
        self.error = False
        self.state = "IDLE"
        self.query = None
        return beats

    def run(self, words):
        beats = []
        for word in words:
            beats.extend(self.command(word))
        return beats

    def unconsumed(self):
        return [len(self.streams[s]) - self.cursor[s] for s in range(STREAMS)]
