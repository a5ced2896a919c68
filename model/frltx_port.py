# ======================================================================
# frltx_port.py            Decapsulator, packer order and port registers
# ======================================================================

HEADER_VIDEO     = 1
HEADER_SECONDARY = 2
HEADER_TIMESTAMP = 3

LANES            = 4
VIDEO_WORDS      = 512
AUXILIARY_WORDS  = 64
RESERVE          = 8
FILL_THRESHOLD   = 384
HEADER_ERROR_MAX = 0xFFFF

STATE_RUN = 4

IRQ_RELEASED     = 0
IRQ_HEADER_ERROR = 2
IRQ_LANE_FAULT   = 4
IRQ_LANE_LOST    = 6


def header(kind, length, value=0, spare=0):
    return ((kind & 0xF) << 60) | (((spare >> 24) & 0xF) << 56) | ((length & 0xFF) << 48) \
        | ((spare & 0xFFFFFF) << 24) | (value & 0xFFFFFF)


class PortModel:
    """One port from tunnel words to the ordered lane contents."""

    def __init__(self, port):
        self.port = port
        self.words = 0
        self.header_errors = 0
        self.rate = 0
        self.timestamp_seen = False
        self.video = []
        self.secondary = []
        self.remaining = 0
        self.payload_kind = None

    # ------------------------------------------------------------------
    # Decapsulator
    # ------------------------------------------------------------------

    def accept(self, word):
        self.words = (self.words + 1) & 0xFFFFFFFF
        if self.remaining:
            self.remaining -= 1
            if self.payload_kind == HEADER_VIDEO:
                self.video.append(word)
            elif self.payload_kind == HEADER_SECONDARY:
                self.secondary.append(word)
            return

        kind = word >> 60
        length = (word >> 48) & 0xFF
        self.remaining = length
        self.payload_kind = None
        if kind == HEADER_VIDEO:
            self.payload_kind = kind
        elif kind == HEADER_SECONDARY and length % 4 == 0:
            self.payload_kind = kind
        elif kind == HEADER_TIMESTAMP:
            self.rate = word & 0xFFFFFF
            self.timestamp_seen = True
        else:
            self.header_errors = min(self.header_errors + 1, HEADER_ERROR_MAX)

    def accept_all(self, words):
        for word in words:
            self.accept(word)

    # ------------------------------------------------------------------
    # Packer order and drain
    # ------------------------------------------------------------------

    def video_stripes_sent(self):
        """Video stripes that leave once the port has drained.

        With a pixel rate every complete stripe leaves. Without a timestamp
        only the fill rule sends video, so it stops below 384 words.
        """
        complete = len(self.video) // LANES
        if self.rate:
            return complete
        if self.timestamp_seen:
            raise ValueError("a zero pixel rate after a timestamp leaves the drain to the phase")
        stripes = 0
        while len(self.video) - LANES * stripes >= FILL_THRESHOLD:
            stripes += 1
        return stripes

    def lane_video(self, lane):
        stripes = self.video_stripes_sent()
        return [self.video[LANES * stripe + lane] for stripe in range(stripes)]

    def lane_secondary(self, lane):
        stripes = len(self.secondary) // LANES
        return [self.secondary[LANES * stripe + lane] for stripe in range(stripes)]

    # ------------------------------------------------------------------
    # Registers after the drain, port in Run
    # ------------------------------------------------------------------

    def registers(self, rate_select):
        video_fill = len(self.video) - LANES * self.video_stripes_sent()
        auxiliary_fill = len(self.secondary) % LANES
        status = (STATE_RUN | (rate_select << 3) | (0xF << 4))
        return {
            "PSTAT":    status,
            "FILL":     (auxiliary_fill << 16) | video_fill,
            "RATE":     self.rate,
            "WORDS":    self.words,
            "HDRERR":   self.header_errors,
            "VSTRIPES": self.video_stripes_sent() & 0xFFFFFFFF,
            "ASTRIPES": (len(self.secondary) // LANES) & 0xFFFFFFFF,
        }

    def interrupts(self):
        status = 1 << (IRQ_RELEASED + self.port)
        if self.header_errors:
            status |= 1 << (IRQ_HEADER_ERROR + self.port)
        return status
