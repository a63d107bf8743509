"""Joint detector, register by register, stepped once per datapath cycle."""

SPAN = 32
DEPTH = 24
ADDRESSES = 256

CONFIG_RESET = {
    "cfg_desired_tap0": 0x200, "cfg_desired_tap1": 0, "cfg_desired_tap2": 0,
    "cfg_desired_cross": 0, "cfg_neighbor_tap0": 0x200, "cfg_neighbor_tap1": 0,
    "cfg_neighbor_tap2": 0, "cfg_neighbor_cross": 0, "cfg_metric_shift": 2,
    "cfg_soft_shift": 3,
}


def mask(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value = mask(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def magnitude(distance, shift):
    absolute = mask(-distance, 15) if distance >> 14 & 1 else distance
    scaled = absolute >> shift
    return 255 if scaled >> 8 else scaled


def first_of_four(below):
    """One-hot winner of four entries from below[upper][lower] (upper > lower)."""
    return [
        int(not below[1][0] and not below[2][0] and not below[3][0]),
        int(below[1][0] and not below[2][1] and not below[3][1]),
        int(below[2][0] and below[2][1] and not below[3][2]),
        int(below[3][0] and below[3][1] and below[3][2]),
    ]


class JointDetector:
    """Bit-exact model of joint_detector at its ports."""

    def __init__(self, num_states=8):
        if num_states not in (4, 8, 16):
            raise ValueError("NUM_STATES must be 4, 8 or 16")
        self.num_states = num_states
        self.desired_bits = 2 if num_states >= 8 else 1
        self.neighbor_bits = 2 if num_states == 16 else 1
        self.metric_width = 13 if num_states == 16 else 12
        self.unit_bits = 3 if num_states == 4 else 4
        self.units = 1 << self.unit_bits
        self.members = num_states // 4
        self.memory = [0] * ADDRESSES
        self.read_data = 0

        # data registers that have no reset
        self.window_value = 0
        self.step_count = 0
        self.step_second = 0
        self.step_third = 0
        self.quiet = 0
        self.record_count = 0
        self.record_second = 0
        self.record_third = 0
        self.observation = 0
        self.taps = {"lead_plus": 0, "lead_minus": 0, "tail_plus": 0, "tail_minus": 0}
        self.distance = [0] * self.units
        self.desired_level = [0] * self.units
        self.prior_bit = 0
        self.branch = [0] * (4 * num_states)
        self.choice = [0] * num_states
        self.held_metric = [0] * 4
        self.held_member = [0] * 4
        self.held_below = [[0] * 4 for _ in range(4)]
        self.best = 0
        self.desired_soft = 0
        self.neighbor_soft = 0
        self.read_address = 0
        self.fetched_first = 0
        self.fetched_count = 0
        self.captured_count = 0
        self.survivor = 0
        self.trace_state = 0
        self.buffer = [self._empty_entry() for _ in range(8)]
        self.clear()

    @staticmethod
    def _empty_entry():
        return {"extra": 0, "dbit": 0, "dsoft": 0, "nbit": 0, "nsoft": 0, "second": 0, "third": 0}

    def clear(self):
        """Datapath cycle with dp_clear: every register with a reset value returns to it."""
        self.window_count = 0
        self.window_newest = 0
        self.window_second = 0
        self.window_third = 0
        self.nbr_dropped = 0
        self.locked = 0
        self.stage = [0] * 8
        self.prior_from_slicer = 0
        self.path_metric = [0] * self.num_states
        self.tentative_bit = 0
        self.write_pointer = 0
        self.fill = 0
        self.reading = 0
        self.read_count = 0
        self.fetched = 0
        self.captured = 0
        self.emitting = 0
        self.emit_entry = 0
        self.emit_part = 0
        self.word = {"word_valid": 0, "word_dbit": 0, "word_dsoft": 0, "word_nbit": 0,
                     "word_nsoft": 0}

    def outputs(self):
        result = {"tentative_valid": self.stage[6], "tentative_bit": self.tentative_bit,
                  "nbr_dropped": self.nbr_dropped}
        result.update(self.word)
        return result

    # state index helpers

    def _fields(self, state):
        neighbor = self.neighbor_bits
        n0 = state & 1
        n1 = (state >> 1) & 1 if neighbor == 2 else 0
        d0 = (state >> neighbor) & 1
        d1 = (state >> (neighbor + 1)) & 1 if self.desired_bits == 2 else 0
        return d1, d0, n1, n0

    def _predecessor(self, state, candidate, shift):
        neighbor = self.neighbor_bits
        desired_part = state >> neighbor
        neighbor_part = state % (1 << neighbor)
        if self.desired_bits == 2:
            earlier_desired = 2 * (candidate % 2) + desired_part // 2
        else:
            earlier_desired = candidate % 2
        if not shift:
            earlier_neighbor = neighbor_part
        elif neighbor == 2:
            earlier_neighbor = 2 * (candidate // 2) + neighbor_part // 2
        else:
            earlier_neighbor = candidate // 2
        return (earlier_desired << neighbor) + earlier_neighbor

    def _unit_index(self, lead, second, tail, cross):
        if self.unit_bits == 4:
            return lead + 2 * second + 4 * tail + 8 * cross
        return lead + 2 * second + 4 * cross

    def _state_of(self, group, member):
        desired_newest = group // 2
        neighbor_newest = group % 2
        if self.members == 4:
            desired_older, neighbor_older = member // 2, member % 2
        elif self.members == 2:
            desired_older, neighbor_older = member, 0
        else:
            desired_older, neighbor_older = 0, 0
        return ((desired_older << (self.neighbor_bits + 1)) + (desired_newest << self.neighbor_bits)
                + (neighbor_older << 1) + neighbor_newest)

    def _below(self, upper, lower):
        width = self.metric_width
        return mask(upper - lower, width) >> (width - 1) & 1

    # datapath stages

    def _next_taps(self, cfg, neighbor, quiet):
        def tap(name):
            return signed(cfg[name], 12)

        if neighbor:
            first, second = tap("cfg_neighbor_tap0"), tap("cfg_neighbor_tap1")
            third = tap("cfg_neighbor_tap2") if self.neighbor_bits == 2 else 0
            cross = tap("cfg_neighbor_cross")
        else:
            first, second = tap("cfg_desired_tap0"), tap("cfg_desired_tap1")
            third = tap("cfg_desired_tap2") if self.desired_bits == 2 else 0
            cross = 0 if quiet else tap("cfg_desired_cross")
        return {"lead_plus": mask(first + second, 13), "lead_minus": mask(first - second, 13),
                "tail_plus": mask(third + cross, 13), "tail_minus": mask(third - cross, 13)}

    def _distances(self):
        observation = signed(self.observation, 12)
        lead_plus = signed(self.taps["lead_plus"], 13)
        lead_minus = signed(self.taps["lead_minus"], 13)
        tail_plus = signed(self.taps["tail_plus"], 13)
        tail_minus = signed(self.taps["tail_minus"], 13)
        result = []
        for unit in range(self.units):
            lead_bit = unit % 2
            second_bit = (unit // 2) % 2
            tail_bit = (unit // 4) % 2 if self.unit_bits == 4 else 0
            cross_bit = (unit // (self.units // 2)) % 2
            lead = lead_plus if lead_bit == second_bit else lead_minus
            tail = tail_plus if tail_bit == cross_bit else tail_minus
            value = observation + (-lead if lead_bit else lead) + (-tail if tail_bit else tail)
            result.append(mask(value, 15))
        return result

    def _branches(self, level):
        second_slicer = self.step_second >> 6 & 1
        third_slicer = self.step_third >> 6 & 1
        result = []
        for state in range(self.num_states):
            d1, d0, n1, n0 = self._fields(state)
            for candidate in range(4):
                dropped_desired = candidate % 2
                dropped_neighbor = candidate // 2
                if self.desired_bits == 2:
                    desired_unit = self._unit_index(d0, d1, dropped_desired, n0)
                else:
                    desired_unit = self._unit_index(d0, dropped_desired, 0, n0)
                if self.step_count == 1:
                    second = n1 if self.neighbor_bits == 2 else dropped_neighbor
                    third = self.prior_bit if self.prior_from_slicer else dropped_neighbor
                else:
                    second = second_slicer
                    third = n1 if self.step_count == 2 else third_slicer
                if self.neighbor_bits != 2:
                    third = 0
                neighbor_unit = self._unit_index(n0, second, third, d0)
                result.append(self.desired_level[desired_unit] + level[neighbor_unit])
        return result

    def _quiet_slot(self, state):
        newest = state % 2
        older = (state // 2) % 2
        if self.neighbor_bits == 1:
            return newest
        return older if newest == older else 0

    def _add_compare_select(self):
        width = self.metric_width
        quiet = self.quiet
        metrics = []
        choices = []
        for state in range(self.num_states):
            slot = self._quiet_slot(state)
            total = []
            for candidate in range(4):
                shift = 0 if quiet and candidate // 2 == slot else 1
                source = self._predecessor(state, candidate, shift)
                total.append(mask(self.path_metric[source] + self.branch[4 * state + candidate], width))
            below = [[self._below(total[u], total[l]) if l < u else 0 for l in range(4)]
                     for u in range(4)]
            if quiet:
                second_wins = below[2 * slot + 1][2 * slot]
                winner = [0, 0, 0, 0]
                winner[2 * slot] = int(not second_wins)
                winner[2 * slot + 1] = second_wins
            else:
                winner = first_of_four(below)
            best_total = 0
            best_choice = 0
            for candidate in range(4):
                if winner[candidate]:
                    best_total |= total[candidate]
                    best_choice |= candidate
            metrics.append(best_total)
            choices.append(best_choice)
        return metrics, choices

    def _search(self):
        group_metric = []
        group_member = []
        for group in range(4):
            values = [self.path_metric[self._state_of(group, m)] for m in range(self.members)]
            if self.members == 1:
                group_metric.append(values[0])
                group_member.append(0)
            elif self.members == 2:
                second_wins = self._below(values[1], values[0])
                group_metric.append(values[1] if second_wins else values[0])
                group_member.append(second_wins)
            else:
                below = [[self._below(values[u], values[l]) if l < u else 0 for l in range(4)]
                         for u in range(4)]
                winner = first_of_four(below)
                metric = 0
                member = 0
                for index in range(4):
                    if winner[index]:
                        metric |= values[index]
                        member |= index
                group_metric.append(metric)
                group_member.append(member)
        group_below = [[self._below(group_metric[u], group_metric[l]) if l < u else 0
                        for l in range(4)] for u in range(4)]
        return group_metric, group_member, group_below

    def _soft_value(self, gap, shift):
        scaled = mask(gap, self.metric_width) >> shift
        if scaled > 63:
            return 63
        if scaled == 0:
            return 1
        return scaled

    def _grade(self, cfg):
        winner = first_of_four(self.held_below)
        best_desired = winner[2] or winner[3]
        best_neighbor = winner[1] or winner[3]
        best_metric = 0
        best_member = 0
        for group in range(4):
            if winner[group]:
                best_metric |= self.held_metric[group]
                best_member |= self.held_member[group]
        metric = self.held_metric
        below = self.held_below
        if best_desired:
            desired_rival = metric[1] if below[1][0] else metric[0]
        else:
            desired_rival = metric[3] if below[3][2] else metric[2]
        if best_neighbor:
            neighbor_rival = metric[2] if below[2][0] else metric[0]
        else:
            neighbor_rival = metric[3] if below[3][1] else metric[1]
        best_group = 2 * int(best_desired) + int(best_neighbor)
        best_index = 0
        for group in range(4):
            for member in range(self.members):
                if best_group == group and best_member == member:
                    best_index = self._state_of(group, member)
        shift = cfg["cfg_soft_shift"]
        return (best_index, self._soft_value(desired_rival - best_metric, shift),
                self._soft_value(neighbor_rival - best_metric, shift))

    def _survivor_word(self):
        low = 0
        for state in range(self.num_states):
            low |= self.choice[state] << (2 * state)
        d0 = self.best >> self.neighbor_bits & 1
        n0 = self.best & 1
        high = (self.record_count << 30 | self.desired_soft << 24 | d0 << 23
                | self.neighbor_soft << 17 | n0 << 16 | self.record_second << 9
                | self.record_third << 2)
        return high << 32 | low

    def _previous_state(self):
        word = self.survivor
        state = self.trace_state
        neighbor = self.neighbor_bits
        choice = word >> (2 * state) & 3
        moved = (word >> 62 & 3) != 0
        desired_part = state >> neighbor
        neighbor_part = state & ((1 << neighbor) - 1)
        if self.desired_bits == 2:
            earlier_desired = (choice & 1) << 1 | desired_part >> 1
        else:
            earlier_desired = choice & 1
        if not moved:
            earlier_neighbor = neighbor_part
        elif neighbor == 2:
            earlier_neighbor = (choice >> 1) << 1 | neighbor_part >> 1
        else:
            earlier_neighbor = choice >> 1
        return earlier_desired << neighbor | earlier_neighbor

    def _decision(self):
        word = self.survivor
        state = self.trace_state
        step_type = word >> 62 & 3
        moved = step_type != 0
        dbit = state >> self.neighbor_bits & 1
        nstate = state & 1
        return {
            "extra": 2 if step_type == 3 else 1 if step_type == 2 else 0,
            "dbit": dbit,
            "dsoft": (word >> 56 & 63) if dbit == (word >> 55 & 1) else 1,
            "nbit": nstate if moved else 0,
            "nsoft": 0 if not moved else (word >> 49 & 63) if nstate == (word >> 48 & 1) else 1,
            "second": word >> 41 & 127,
            "third": word >> 34 & 127,
        }

    # one datapath cycle

    def tick(self, inputs):
        """Advance one datapath cycle without dp_clear.

        inputs is keyed by port name. A missing cfg_* field takes its reset value, and a missing
        strobe or nbr_lock counts as 0.
        """
        cfg = dict(CONFIG_RESET)
        cfg.update({name: inputs[name] for name in CONFIG_RESET if name in inputs})
        epoch = inputs.get("epoch", 0) & 1
        nbr_epoch = inputs.get("nbr_epoch", 0) & 1
        stage = self.stage

        # window merge
        merged_count = self.window_count
        merged_value = self.window_value
        merged_newest = self.window_newest
        merged_second = self.window_second
        merged_third = self.window_third
        if nbr_epoch:
            merged_count = min(self.window_count + 1, 3)
            merged_value = inputs["nbr_value"] & 0xFFF
            merged_newest = (inputs["nbr_bit"] & 1) << 6 | (inputs["nbr_soft"] & 63)
            merged_second = self.window_newest
            merged_third = self.window_second
        dropped = int(nbr_epoch and self.window_count == 3)

        # a step sampled unlocked counts no neighbor epoch
        step_neighbors = merged_count if self.locked else 0

        # branch metric stages
        if stage[3] and self.step_count == 0:
            level = [0] * self.units
        else:
            level = [magnitude(value, cfg["cfg_metric_shift"]) for value in self.distance]
        next_distance = self._distances()
        next_observation = inputs["mf_value"] & 0xFFF if epoch else self.window_value
        next_taps = self._next_taps(cfg, stage[1], step_neighbors == 0)
        next_branch = self._branches(level)
        next_prior = None
        if self.neighbor_bits == 2 and stage[3] and self.step_count != 0:
            next_prior = (int(self.step_count != 1), self.step_second >> 6 & 1)

        # add-compare-select
        next_quiet = int(self.step_count == 0)
        next_acs = None
        if stage[4]:
            next_acs = self._add_compare_select() + ((self.step_count, self.step_second, self.step_third),)

        # best state
        next_search = self._search() if stage[5] else None
        next_grade = self._grade(cfg) if stage[6] else None

        # survivor write and traceback start
        write_word = self._survivor_word() if stage[7] else None
        trace_start = stage[7] and (self.write_pointer & 7) == 7 and self.fill == 31

        # traceback
        read_word = self.memory[self.read_address] if self.reading else None
        next_state = None
        if self.fetched:
            next_state = self.best if self.fetched_first else self._previous_state()
        decision = self._decision()
        buffer_write = self.captured and self.captured_count >= DEPTH
        emit_start = self.captured and self.captured_count == SPAN - 1

        # word output
        next_word = dict(self.word)
        next_word["word_valid"] = self.emitting
        if self.emitting:
            current = self.buffer[self.emit_entry]
            if self.emit_part == 0:
                next_word.update(word_dbit=current["dbit"], word_dsoft=current["dsoft"],
                                 word_nbit=current["nbit"], word_nsoft=current["nsoft"])
            else:
                slicer = current["second"] if self.emit_part == 1 else current["third"]
                next_word.update(word_dbit=0, word_dsoft=0, word_nbit=slicer >> 6 & 1,
                                 word_nsoft=slicer & 63)

        # emitter
        emitting, emit_entry, emit_part = self.emitting, self.emit_entry, self.emit_part
        if emit_start:
            emitting, emit_entry, emit_part = 1, 7, decision["extra"]
        elif self.emitting:
            if self.emit_part != 0:
                emit_part = self.emit_part - 1
            elif self.emit_entry != 0:
                emit_entry = self.emit_entry - 1
                emit_part = self.buffer[emit_entry]["extra"]
            else:
                emitting = 0

        # commit registers
        self.window_count = 0 if epoch else merged_count
        self.window_value = merged_value
        self.window_newest = merged_newest
        self.window_second = merged_second
        self.window_third = merged_third
        self.nbr_dropped = dropped
        self.locked = inputs.get("nbr_lock", 0) & 1
        if epoch:
            self.step_count = step_neighbors
            self.step_second = merged_second
            self.step_third = merged_third
        self.stage = [0, epoch] + stage[1:7]

        self.observation = next_observation
        self.taps = next_taps
        self.quiet = next_quiet
        self.distance = next_distance
        self.desired_level = level
        if next_prior is not None:
            self.prior_from_slicer, self.prior_bit = next_prior
        self.branch = next_branch

        if next_acs is not None:
            self.path_metric, self.choice, record = next_acs
            self.record_count, self.record_second, self.record_third = record

        if next_search is not None:
            group_metric, group_member, group_below = next_search
            winner = first_of_four(group_below)
            self.tentative_bit = int(winner[2] or winner[3])
            self.held_metric = group_metric
            self.held_member = group_member
            self.held_below = group_below
        if next_grade is not None:
            self.best, self.desired_soft, self.neighbor_soft = next_grade

        old_reading = self.reading
        old_read_count = self.read_count
        old_fetched = self.fetched
        old_fetched_count = self.fetched_count
        old_captured_count = self.captured_count
        old_write_pointer = self.write_pointer

        if write_word is not None:
            self.memory[old_write_pointer] = write_word
            self.write_pointer = (old_write_pointer + 1) & 0xFF
            self.fill = min(self.fill + 1, 31)

        self.survivor = self.read_data
        if read_word is not None:
            self.read_data = read_word
        if trace_start:
            self.reading = 1
            self.read_count = 0
            self.read_address = old_write_pointer
        elif old_reading:
            self.reading = int(old_read_count != SPAN - 1)
            self.read_count = (old_read_count + 1) % 32
            self.read_address = (self.read_address - 1) & 0xFF
        self.fetched = old_reading
        self.fetched_first = int(old_read_count == 0)
        self.fetched_count = old_read_count
        self.captured = old_fetched
        self.captured_count = old_fetched_count
        if next_state is not None:
            self.trace_state = next_state
        if buffer_write:
            self.buffer[old_captured_count & 7] = decision
        self.emitting, self.emit_entry, self.emit_part = emitting, emit_entry, emit_part
        self.word = next_word
