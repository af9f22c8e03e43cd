// =============================================================================
// faults.rs: stuck-at list, collapsing and structural classes
// =============================================================================

use crate::model::{CellKind, InputRole, Model, OUTPUT_SLOT};
use crate::sim::{self, Value};
use std::collections::HashMap;

#[derive(Clone, Copy, PartialEq, Eq, Debug, PartialOrd, Ord, Hash)]
pub enum Class {
    Atpg,
    Chain,
    Tied,
    Unused,
    Redundant,
    Memory,
    Reset,
    Undetected,
}

impl Class {
    pub fn label(self) -> &'static str {
        match self {
            Class::Atpg => "DT-ATPG",
            Class::Chain => "DT-CHAIN",
            Class::Tied => "UT-TIED",
            Class::Unused => "UT-UNUSED",
            Class::Redundant => "UT-REDUNDANT",
            Class::Memory => "BL-MEMORY",
            Class::Reset => "BL-RESET",
            Class::Undetected => "ND",
        }
    }
    pub fn untestable(self) -> bool {
        matches!(self, Class::Tied | Class::Unused | Class::Redundant)
    }
    pub fn detected(self) -> bool {
        matches!(self, Class::Atpg | Class::Chain)
    }
}

pub fn fault_site(fault: u32) -> usize {
    (fault / 2) as usize
}
pub fn fault_value(fault: u32) -> u8 {
    (fault % 2) as u8
}

fn find(parent: &mut [u32], x: u32) -> u32 {
    let mut root = x;
    while parent[root as usize] != root {
        root = parent[root as usize];
    }
    let mut walk = x;
    while parent[walk as usize] != root {
        let next = parent[walk as usize];
        parent[walk as usize] = root;
        walk = next;
    }
    root
}

fn union(parent: &mut [u32], a: u32, b: u32) {
    let (ra, rb) = (find(parent, a), find(parent, b));
    if ra != rb {
        let (low, high) = if ra < rb { (ra, rb) } else { (rb, ra) };
        parent[high as usize] = low;
    }
}

// Equivalence: an input stuck at a value that fixes the output, and a net with one load
pub fn collapse(model: &Model) -> Vec<u32> {
    let count = model.sites.len() * 2;
    let mut parent: Vec<u32> = (0..count as u32).collect();
    let mut site_of: HashMap<(u32, &str), usize> = HashMap::new();
    let mut output_site: HashMap<u32, usize> = HashMap::new();
    for (index, site) in model.sites.iter().enumerate() {
        site_of.insert((site.cell, site.pin.as_str()), index);
        if site.output {
            output_site.insert(site.cell, index);
        }
    }
    for (index, site) in model.sites.iter().enumerate() {
        let cell = &model.cells[site.cell as usize];
        if cell.kind != CellKind::Comb || site.output || site.injections.is_empty() {
            continue;
        }
        let (node, slot) = site.injections[0];
        let inputs = model.fanins(node).len();
        let program = &model.programs[model.program_of[node as usize] as usize];
        for value in 0..2u8 {
            let mut seen = [false; 2];
            for combination in 0..(1u32 << inputs) {
                if (combination >> slot & 1) as u8 != value {
                    continue;
                }
                let values: Vec<Value> = (0..inputs).map(|k| Value::constant((combination >> k & 1) as u8)).collect();
                let out = sim::run(program, &values).bit(0);
                seen[out as usize] = true;
            }
            if seen[0] != seen[1] {
                let constant = if seen[1] { 1 } else { 0 };
                let out = output_site[&site.cell];
                union(&mut parent, (index * 2) as u32 + value as u32, (out * 2) as u32 + constant);
            }
        }
    }
    for (index, site) in model.sites.iter().enumerate() {
        if !site.output {
            continue;
        }
        let Some(net) = site.net else { continue };
        let loads = &model.net_loads[net as usize];
        if loads.len() != 1 {
            continue;
        }
        let (load_cell, load_pin) = &loads[0];
        if let Some(&load) = site_of.get(&(*load_cell, load_pin.as_str())) {
            for value in 0..2u32 {
                union(&mut parent, (index * 2) as u32 + value, (load * 2) as u32 + value);
            }
        }
    }
    (0..count as u32).map(|f| find(&mut parent, f)).collect()
}

// =============================================================================
// Constants and observability
// =============================================================================

pub struct Conditions {
    pub fixed: Vec<(u32, u8)>,
}

// Every node's value with the given pins fixed and all else unknown
pub fn constants(model: &Model, conditions: &Conditions) -> Vec<Value> {
    let mut values = vec![Value::UNKNOWN; model.node_count()];
    for (node, role) in model.role.iter().enumerate() {
        if let InputRole::Fixed(v) = role {
            values[node] = Value::constant(*v);
        }
    }
    for &(node, value) in &conditions.fixed {
        values[node as usize] = Value::constant(value);
    }
    sim::evaluate(model, &mut values);
    values
}

// Whether a change on one input slot can reach the node's output
pub fn sensitive(model: &Model, node: u32, slot: usize, values: &[Value]) -> bool {
    // Every completion of the unknown side inputs, one per lane
    let fanins = model.fanins(node);
    let mut inputs: Vec<Value> = fanins.iter().map(|&f| values[f as usize]).collect();
    let mut free = 0usize;
    for (k, input) in inputs.iter_mut().enumerate() {
        if k != slot && input.bit(0) == 2 {
            let mut value = Value::ZERO;
            for lane in 0..(1usize << fanins.len().min(8)) {
                value.set_bit(lane, (lane >> free & 1) as u8);
            }
            *input = value;
            free += 1;
        }
    }
    let program = &model.programs[model.program_of[node as usize] as usize];
    inputs[slot] = Value::ZERO;
    let low = sim::run(program, &inputs);
    inputs[slot] = Value::ONE;
    let high = sim::run(program, &inputs);
    let lanes = 1usize << free;
    (0..lanes).any(|lane| {
        let (a, b) = (low.bit(lane), high.bit(lane));
        a == 2 || b == 2 || a != b
    })
}

pub fn observable(model: &Model, values: &[Value], points: &[bool]) -> Vec<bool> {
    let mut seen = points.to_vec();
    for &node in model.order.iter().rev() {
        if !seen[node as usize] {
            continue;
        }
        for (slot, &f) in model.fanins(node).iter().enumerate() {
            if !seen[f as usize] && sensitive(model, node, slot, values) {
                seen[f as usize] = true;
            }
        }
    }
    // Inputs of the order are reached through their fanouts already
    seen
}

pub struct Reach<'a> {
    pub values: &'a [Value],
    pub seen: &'a [bool],
}

// A fault can be both set off and seen under one set of constants
pub fn testable(model: &Model, site: usize, value: u8, reach: &Reach) -> bool {
    let site = &model.sites[site];
    site.injections.iter().any(|&(node, slot)| {
        if slot == OUTPUT_SLOT {
            let good = reach.values[node as usize].bit(0);
            good != value && reach.seen[node as usize]
        } else {
            let driver = model.fanins(node)[slot as usize];
            let good = reach.values[driver as usize].bit(0);
            good != value && reach.seen[node as usize] && sensitive(model, node, slot as usize, reach.values)
        }
    })
}

// Nodes that an unknown source reaches through inputs that the constants leave open
pub fn shadow(model: &Model, values: &[Value]) -> Vec<bool> {
    let mut reached = vec![false; model.node_count()];
    for &node in &model.unknowns {
        reached[node as usize] = true;
    }
    for &node in &model.order {
        let fanins = model.fanins(node);
        if (0..fanins.len()).any(|slot| reached[fanins[slot] as usize] && sensitive(model, node, slot, values)) {
            reached[node as usize] = true;
        }
    }
    reached
}
