"""Output formatter and MISR, cycle by cycle."""

MISR_POLY = 0x0040_0007
MISR_SEED = 0xFFFF_FFFF
FIFO_STORE = 32
COUNT_MAX = 0xFFFF


def pack_word(desired_lock, neighbor_lock, dbit, dsoft, nbit, nsoft):
    return ((desired_lock & 1) << 15 | (neighbor_lock & 1) << 14 | (dbit & 1) << 13
            | (dsoft & 0x3F) << 7 | (nbit & 1) << 6 | (nsoft & 0x3F))


def misr_fold(signature, word):
    feedback = MISR_POLY if signature >> 31 & 1 else 0
    return ((signature << 1) & 0xFFFF_FFFF) ^ feedback ^ (word & 0xFFFF)


class Producer:
    """Word assembly, MISR and fold counter, stepped once per datapath cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.signature = MISR_SEED
        self.armed = False
        self.done = False
        self.fold_count = 0

    def outputs(self):
        return {"misr_signature": self.signature, "misr_done": int(self.done)}

    def stop(self, inputs):
        """misr_stop of a datapath cycle with these inputs: done, or the last fold now."""
        produced = bool(inputs["word_valid"]) and not inputs.get("dp_clear", 0)
        last = (self.armed and produced
                and (self.fold_count + 1) & 0xFFFF == inputs.get("replay_words", 0))
        return int(self.done or last)

    def tick(self, inputs):
        """Advance one datapath cycle and return the produced word or None."""
        word = pack_word(inputs["desired_lock"], inputs["neighbor_lock"], inputs["word_dbit"],
                         inputs["word_dsoft"], inputs["word_nbit"], inputs["word_nsoft"])
        clear = inputs.get("dp_clear", 0)
        produced = bool(inputs["word_valid"]) and not clear
        replay_words = inputs.get("replay_words", 0)
        arm = clear and inputs.get("replay_busy", 0) and not self.done
        if arm:
            self.signature = MISR_SEED
            self.armed = replay_words != 0
            self.done = replay_words == 0
            self.fold_count = 0
        elif clear:
            self.armed = False
            self.done = False
        elif self.armed and produced:
            self.signature = misr_fold(self.signature, word)
            self.fold_count = (self.fold_count + 1) & 0xFFFF
            last = self.fold_count == replay_words
            self.armed = not last
            self.done = last
        return word if produced else None


class OutputFifo:
    """Output register plus a 32-word store, stepped every clock."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.store = []
        self.dec_valid = 0
        self.dec_data = 0
        self.fifo_full = 0
        self.fifo_almost_full = 0
        self.overflow = 0
        self.drop_count = 0
        self.extra_count = 0
        self.nbr_drop_count = 0

    def outputs(self):
        return {"dec_valid": self.dec_valid, "dec_data": self.dec_data,
                "fifo_full": self.fifo_full, "fifo_almost_full": self.fifo_almost_full,
                "overflow": self.overflow,
                "drop_count": self.drop_count, "extra_count": self.extra_count,
                "nbr_drop_count": self.nbr_drop_count}

    def tick(self, word, signature_mode, dec_ready, drop_clear=0, extra_clear=0,
             neighbor_drop=0, nbr_drop_clear=0):
        """Advance one clock. word is the produced word of this cycle or None, and
        neighbor_drop is the detector's nbr_dropped in a datapath cycle, else 0.
        fifo_almost_full afterwards holds the flag of the cycle just ticked."""
        offered = word is not None and not signature_mode
        push = offered and not self.fifo_full
        drop = offered and bool(self.fifo_full)
        extra = word is not None and (word >> 7 & 0x3F) == 0

        # fifo_almost_full of this cycle, which a replay step decided now heeds
        stored = len(self.store)
        self.fifo_almost_full = int(stored == FIFO_STORE or (stored == FIFO_STORE - 1 and push))

        pop = self.dec_valid and dec_ready
        refill = pop or not self.dec_valid
        if refill and self.store:
            self.dec_data = self.store.pop(0)
            self.dec_valid = 1
            if push:
                self.store.append(word)
        elif refill and push:
            self.dec_data = word
            self.dec_valid = 1
        elif refill:
            self.dec_valid = 0
        elif push:
            self.store.append(word)
        assert len(self.store) <= FIFO_STORE
        self.fifo_full = int(bool(self.dec_valid) and len(self.store) == FIFO_STORE)

        self.overflow = int(drop)
        if drop_clear:
            self.drop_count = int(drop)
        elif drop and self.drop_count != COUNT_MAX:
            self.drop_count += 1
        if extra_clear:
            self.extra_count = int(extra)
        elif extra and self.extra_count != COUNT_MAX:
            self.extra_count += 1
        if nbr_drop_clear:
            self.nbr_drop_count = int(bool(neighbor_drop))
        elif neighbor_drop and self.nbr_drop_count != COUNT_MAX:
            self.nbr_drop_count += 1


class OutputFormatter:
    """The whole unit, stepped every clock; the producer moves only when dp_en is 1.

    The producer runs one cycle behind the replay control, so it takes the
    signature mode of the cycle before.
    """

    def __init__(self):
        self.producer = Producer()
        self.fifo = OutputFifo()
        self.signature_step = 0

    def reset(self):
        self.producer.reset()
        self.fifo.reset()
        self.signature_step = 0

    def outputs(self):
        result = self.producer.outputs()
        result.update(self.fifo.outputs())
        return result

    def misr_stop(self, inputs):
        """misr_stop for this cycle's inputs, before tick()."""
        if inputs["dp_en"]:
            return self.producer.stop(inputs)
        return int(self.producer.done)

    def tick(self, inputs):
        word = self.producer.tick(inputs) if inputs["dp_en"] else None
        neighbor_drop = inputs["dp_en"] and inputs.get("nbr_dropped", 0)
        self.fifo.tick(word, self.signature_step, inputs.get("dec_ready", 0),
                       inputs.get("drop_clear", 0), inputs.get("extra_clear", 0),
                       neighbor_drop, inputs.get("nbr_drop_clear", 0))
        self.signature_step = inputs.get("signature_mode", 0)
        return word
