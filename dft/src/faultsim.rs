// =============================================================================
// faultsim.rs: capture-cycle and chain-test fault simulation
// =============================================================================

use crate::model::{InputRole, Model, OUTPUT_SLOT};
use crate::sim::{self, Value, LANES, WIDTH};

pub type Injection = (u32, u8, u8); // node, slot, stuck value

// =============================================================================
// Capture cycle, one fault against 256 patterns at a time
// =============================================================================

pub struct Scratch {
    value: Vec<Value>,
    stamp: Vec<u32>,
    queued: Vec<u32>,
    buckets: Vec<Vec<u32>>,
    epoch: u32,
}

impl Scratch {
    pub fn new(model: &Model) -> Scratch {
        let levels = model.level.iter().copied().max().unwrap_or(0) as usize + 1;
        Scratch {
            value: vec![Value::UNKNOWN; model.node_count()],
            stamp: vec![0; model.node_count()],
            queued: vec![0; model.node_count()],
            buckets: vec![Vec::new(); levels],
            epoch: 0,
        }
    }
}

// Lanes where the fault changes a known observed bit
pub fn detect(model: &Model, good: &[Value], observed: &[bool], valid: &[u64; LANES], injections: &[Injection],
              scratch: &mut Scratch) -> [u64; LANES] {
    scratch.epoch += 1;
    let epoch = scratch.epoch;
    let mut low = usize::MAX;
    let mut high = 0usize;
    for &(node, _, _) in injections {
        if scratch.queued[node as usize] != epoch {
            scratch.queued[node as usize] = epoch;
            let level = model.level[node as usize] as usize;
            scratch.buckets[level].push(node);
            low = low.min(level);
            high = high.max(level);
        }
    }
    let mut detected = [0u64; LANES];
    let mut forces: Vec<(u8, [u64; LANES], u8)> = Vec::with_capacity(4);
    let mut inputs: [Value; 8] = [Value::UNKNOWN; 8];
    let mut level = low;
    while level <= high && low != usize::MAX {
        let bucket = std::mem::take(&mut scratch.buckets[level]);
        for &node in &bucket {
            forces.clear();
            for &(n, slot, value) in injections {
                if n == node {
                    forces.push((slot, [!0u64; LANES], value));
                }
            }
            let fanins = model.fanins(node);
            for (slot, &f) in fanins.iter().enumerate() {
                inputs[slot] = if scratch.stamp[f as usize] == epoch { scratch.value[f as usize] } else { good[f as usize] };
            }
            for (slot, mask, value) in &forces {
                if *slot != OUTPUT_SLOT {
                    inputs[*slot as usize] = inputs[*slot as usize].force(mask, *value);
                }
            }
            let mut out = sim::run(&model.programs[model.program_of[node as usize] as usize], &inputs[..fanins.len()]);
            for (slot, mask, value) in &forces {
                if *slot == OUTPUT_SLOT {
                    out = out.force(mask, *value);
                }
            }
            if out == good[node as usize] {
                continue;
            }
            scratch.value[node as usize] = out;
            scratch.stamp[node as usize] = epoch;
            if observed[node as usize] {
                let diff = out.differs(good[node as usize]);
                for i in 0..LANES {
                    detected[i] |= diff[i] & valid[i];
                }
            }
            for &next in model.fanouts(node) {
                if scratch.queued[next as usize] != epoch {
                    scratch.queued[next as usize] = epoch;
                    let l = model.level[next as usize] as usize;
                    scratch.buckets[l].push(next);
                    high = high.max(l);
                }
            }
        }
        scratch.buckets[level] = bucket;
        scratch.buckets[level].clear();
        level += 1;
    }
    detected
}

pub fn first_lane(mask: &[u64; LANES]) -> Option<usize> {
    for (i, &w) in mask.iter().enumerate() {
        if w != 0 {
            return Some(i * 64 + w.trailing_zeros() as usize);
        }
    }
    None
}

// =============================================================================
// Patterns
// =============================================================================

#[derive(Clone, Debug)]
pub struct Pattern {
    pub pins: Vec<u8>,   // free pins, in the order of the free list
    pub states: Vec<u8>, // flops, in model order
}

pub struct Setup {
    pub free_pins: Vec<u32>,
    pub fixed: Vec<(u32, u8)>,
}

// Good values of up to 256 patterns
pub fn good_block(model: &Model, setup: &Setup, patterns: &[Pattern]) -> (Vec<Value>, [u64; LANES]) {
    let mut values = vec![Value::UNKNOWN; model.node_count()];
    for (node, role) in model.role.iter().enumerate() {
        if let InputRole::Fixed(v) = role {
            values[node] = Value::constant(*v);
        }
    }
    for &(node, v) in &setup.fixed {
        values[node as usize] = Value::constant(v);
    }
    for (index, &node) in setup.free_pins.iter().enumerate() {
        let mut value = Value::UNKNOWN;
        for (lane, pattern) in patterns.iter().enumerate() {
            value.set_bit(lane, pattern.pins[index]);
        }
        values[node as usize] = value;
    }
    for (index, flop) in model.flops.iter().enumerate() {
        let mut value = Value::UNKNOWN;
        for (lane, pattern) in patterns.iter().enumerate() {
            value.set_bit(lane, pattern.states[index]);
        }
        values[flop.state as usize] = value;
    }
    sim::evaluate(model, &mut values);
    let mut valid = [0u64; LANES];
    for lane in 0..patterns.len() {
        valid[lane / 64] |= 1 << (lane % 64);
    }
    (values, valid)
}

pub struct Rng(u64);
impl Rng {
    pub fn new(seed: u64) -> Rng {
        Rng(seed.wrapping_mul(0x9E3779B97F4A7C15) | 1)
    }
    pub fn next(&mut self) -> u64 {
        let mut x = self.0;
        x ^= x << 13;
        x ^= x >> 7;
        x ^= x << 17;
        self.0 = x;
        x
    }
    pub fn bit(&mut self) -> u8 {
        (self.next() >> 33 & 1) as u8
    }
}

pub fn random_pattern(model: &Model, setup: &Setup, rng: &mut Rng) -> Pattern {
    Pattern {
        pins: setup.free_pins.iter().map(|_| rng.bit()).collect(),
        states: model.flops.iter().map(|_| rng.bit()).collect(),
    }
}

// Fault simulation of a pattern list, dropping each fault at its first detection
pub fn grade(model: &Model, setup: &Setup, observed: &[bool], patterns: &[Pattern], faults: &[(u32, Vec<Injection>)],
             threads: usize, first: &mut [i64], offset: usize) {
    let mut alive: Vec<usize> = (0..faults.len()).filter(|&i| first[i] < 0).collect();
    for (block, chunk) in patterns.chunks(WIDTH).enumerate() {
        if alive.is_empty() {
            break;
        }
        let (good, valid) = good_block(model, setup, chunk);
        let results: Vec<(usize, Option<usize>)> = std::thread::scope(|scope| {
            let per = alive.len().div_ceil(threads);
            let handles: Vec<_> = alive
                .chunks(per.max(1))
                .map(|part| {
                    let good = &good;
                    scope.spawn(move || {
                        let mut scratch = Scratch::new(model);
                        part.iter()
                            .map(|&i| (i, first_lane(&detect(model, good, observed, &valid, &faults[i].1, &mut scratch))))
                            .collect::<Vec<_>>()
                    })
                })
                .collect();
            handles.into_iter().flat_map(|h| h.join().unwrap()).collect()
        });
        for (i, lane) in results {
            if let Some(lane) = lane {
                first[i] = (offset + block * WIDTH + lane) as i64;
            }
        }
        alive.retain(|&i| first[i] < 0);
    }
}

// =============================================================================
// Chain test: shift only, each lane a machine with its own fault
// =============================================================================

pub struct ChainTest {
    pub scan_in: Vec<u32>,
    pub scan_out: Vec<u32>,
    pub cycles: usize,
}

pub fn chain_bit(chain: usize, cycle: usize) -> u8 {
    (((cycle + chain) / 2) % 2) as u8
}

// Scan-out values of the fault-free machine, cycle by cycle (2 = unknown)
pub fn chain_good(model: &Model, setup: &Setup, test: &ChainTest, order: &[u32]) -> Vec<Vec<u8>> {
    let (outputs, _) = chain_run(model, setup, test, &[], None, order, 2);
    outputs
}

// Nodes to evaluate for a group: those the shift can see, and the cones that a
// fault may open by changing a constant
pub fn chain_order(model: &Model, seen: &[bool], constants: &[Value], faults: &[Vec<Injection>]) -> Vec<u32> {
    let n = model.node_count();
    let mut relevant: Vec<bool> = seen.to_vec();
    let mut opened: Vec<u32> = Vec::new();
    let mut constant_hit = vec![false; n];
    let mut stack: Vec<u32> = Vec::new();
    for injections in faults {
        for &(node, slot, _) in injections {
            if slot != OUTPUT_SLOT {
                opened.push(node);
            } else if constants[node as usize].bit(0) != 2 && !constant_hit[node as usize] {
                constant_hit[node as usize] = true;
                stack.push(node);
            }
        }
    }
    while let Some(node) = stack.pop() {
        relevant[node as usize] = true;
        for &next in model.fanouts(node) {
            opened.push(next);
            if constants[next as usize].bit(0) != 2 && !constant_hit[next as usize] {
                constant_hit[next as usize] = true;
                stack.push(next);
            }
        }
    }
    let mut cone = vec![false; n];
    while let Some(node) = opened.pop() {
        if cone[node as usize] {
            continue;
        }
        cone[node as usize] = true;
        relevant[node as usize] = true;
        for &f in model.fanins(node) {
            if !cone[f as usize] {
                opened.push(f);
            }
        }
    }

    // Constant fanins are evaluated too. Where two of them both hold a node
    // (GATE and SCE of a clock gate at 1 in shift), neither is seen, and the
    // node would read unknown and stop the clock.
    let mut held: Vec<u32> = (0..n as u32).filter(|&node| relevant[node as usize]).collect();
    while let Some(node) = held.pop() {
        for &f in model.fanins(node) {
            if !relevant[f as usize] && constants[f as usize].bit(0) != 2 {
                relevant[f as usize] = true;
                held.push(f);
            }
        }
    }
    model.order.iter().copied().filter(|&node| relevant[node as usize]).collect()
}

// Returns the scan-out bits of lane 0 each cycle, and the lanes seen to differ from `expected`
pub fn chain_run(model: &Model, setup: &Setup, test: &ChainTest, faults: &[Vec<Injection>],
                 expected: Option<&Vec<Vec<u8>>>, order: &[u32], power_up: u8) -> (Vec<Vec<u8>>, [u64; LANES]) {
    let n = model.node_count();
    let mut values = vec![Value::UNKNOWN; n];
    for flop in &model.flops {
        values[flop.state as usize] = Value::constant(power_up);
    }
    for store in &model.stores {
        values[store.state as usize] = Value::constant(power_up);
    }
    let mut force_index: Vec<u32> = vec![u32::MAX; n];
    let mut force_lists: Vec<Vec<(u8, [u64; LANES], u8)>> = Vec::new();
    for (lane, injections) in faults.iter().enumerate() {
        for &(node, slot, value) in injections {
            if force_index[node as usize] == u32::MAX {
                force_index[node as usize] = force_lists.len() as u32;
                force_lists.push(Vec::new());
            }
            let list = &mut force_lists[force_index[node as usize] as usize];
            let mut mask = [0u64; LANES];
            mask[lane / 64] |= 1 << (lane % 64);
            if let Some(entry) = list.iter_mut().find(|e| e.0 == slot && e.2 == value) {
                for i in 0..LANES {
                    entry.1[i] |= mask[i];
                }
            } else {
                list.push((slot, mask, value));
            }
        }
    }
    let mut lanes = [0u64; LANES];
    let count = if faults.is_empty() { 1 } else { faults.len() };
    for lane in 0..count {
        lanes[lane / 64] |= 1 << (lane % 64);
    }
    let mut detected = [0u64; LANES];
    let mut outputs = Vec::with_capacity(test.cycles);
    let mut pin_values: Vec<(u32, Value)> = Vec::new();
    for (node, role) in model.role.iter().enumerate() {
        if let InputRole::Fixed(v) = role {
            pin_values.push((node as u32, Value::constant(*v)));
        }
    }
    for &(node, v) in &setup.fixed {
        pin_values.push((node, Value::constant(v)));
    }
    for &node in &setup.free_pins {
        if !test.scan_in.contains(&node) {
            pin_values.push((node, Value::ZERO));
        }
    }
    for cycle in 0..test.cycles {
        for &(node, value) in &pin_values {
            values[node as usize] = value;
        }
        for (chain, &node) in test.scan_in.iter().enumerate() {
            values[node as usize] = Value::constant(chain_bit(chain, cycle));
        }
        for &node in order {
            let index = force_index[node as usize];
            values[node as usize] = if index == u32::MAX {
                sim::eval_node(model, node, &values, &[])
            } else {
                sim::eval_node(model, node, &values, &force_lists[index as usize])
            };
        }
        let mut bits = Vec::with_capacity(test.scan_out.len());
        for (chain, &node) in test.scan_out.iter().enumerate() {
            let value = values[node as usize];
            bits.push(value.bit(0));
            if let Some(expected) = expected {
                let want = expected[cycle][chain];
                if want != 2 {
                    let reference = Value::constant(want);
                    let diff = value.differs(reference);
                    for i in 0..LANES {
                        detected[i] |= diff[i] & lanes[i];
                    }
                }
            }
        }
        outputs.push(bits);
        if expected.is_some() && detected == lanes {
            break;
        }
        for flop in &model.flops {
            values[flop.state as usize] = values[flop.capture as usize];
        }
        for store in &model.stores {
            values[store.state as usize] = values[store.next as usize];
        }
    }
    (outputs, detected)
}
