// =============================================================================
// chains.rs: scan chain order traced through the routed netlist
// =============================================================================

use crate::model::{CellKind, Model};
use crate::sim::{self, Value};

#[derive(Clone, Debug)]
pub struct Chain {
    pub scan_in: String,
    pub scan_out: String,
    pub flops: Vec<usize>,      // from scan_in to scan_out
    pub in_parity: Vec<u8>,     // scan_in to the flop
    pub out_parity: Vec<u8>,    // the flop to scan_out
    pub total_parity: u8,
}

// Walks back from scan_out through single live inputs, given the shift-mode constants
pub fn trace(model: &Model, values: &[Value], scan_in: &str, scan_out: &str) -> Result<Chain, String> {
    let mut flop_of_q: std::collections::HashMap<u32, (usize, u8)> = std::collections::HashMap::new();
    for (index, flop) in model.flops.iter().enumerate() {
        flop_of_q.insert(flop.q, (index, 0));
        if flop.q_n != crate::model::NO_NODE {
            flop_of_q.insert(flop.q_n, (index, 1));
        }
    }
    let start = model.outputs.iter().find(|(n, _)| n == scan_out).ok_or(format!("no output {scan_out}"))?.1;
    let target = model.pin_node(scan_in).ok_or(format!("no input {scan_in}"))?;
    let mut node = start;
    let mut parity = 0u8;
    let mut segments: Vec<u8> = Vec::new();
    let mut flops_back: Vec<usize> = Vec::new();
    let mut steps = 0usize;
    loop {
        steps += 1;
        if steps > 10_000_000 {
            return Err(format!("{scan_out}: the trace does not end"));
        }
        if node == target {
            segments.push(parity);
            break;
        }
        if let Some(&(flop, inverted)) = flop_of_q.get(&node) {
            segments.push(parity ^ inverted);
            parity = 0;
            flops_back.push(flop);
            node = model.fanins(model.flops[flop].capture)[4];
            continue;
        }
        if model.program_of[node as usize] == u32::MAX {
            return Err(format!("{scan_out}: the trace ends at an input that is not {scan_in}"));
        }
        let cell = model.node_cell[node as usize];
        let kind = if cell == u32::MAX { None } else { Some(model.cells[cell as usize].kind) };
        let fanins = model.fanins(node);
        let live: Vec<usize> = (0..fanins.len()).filter(|&s| values[fanins[s] as usize].bit(0) == 2).collect();
        match kind {
            Some(CellKind::Latch) if fanins.len() == 1 => {
                node = fanins[0];
                continue;
            }
            Some(CellKind::Latch) => {
                // Transparent in the low phase: D passes
                node = fanins[0];
                continue;
            }
            _ => {}
        }
        if live.len() != 1 {
            let name = if cell == u32::MAX { "a pin".to_string() } else { model.cells[cell as usize].name.clone() };
            return Err(format!("{scan_out}: {} live inputs at {name}", live.len()));
        }
        let slot = live[0];
        let program = &model.programs[model.program_of[node as usize] as usize];
        let mut inputs: Vec<Value> = fanins.iter().map(|&f| values[f as usize]).collect();
        inputs[slot] = Value::ZERO;
        let low = sim::run(program, &inputs).bit(0);
        inputs[slot] = Value::ONE;
        let high = sim::run(program, &inputs).bit(0);
        match (low, high) {
            (0, 1) => {}
            (1, 0) => parity ^= 1,
            _ => return Err(format!("{scan_out}: a cell on the path does not pass its input")),
        }
        node = fanins[slot];
    }
    flops_back.reverse();
    segments.reverse();
    // segments[0] is scan_in to the first flop, segments[k] the link into flop k
    let count = flops_back.len();
    let mut in_parity = Vec::with_capacity(count);
    let mut running = 0u8;
    for k in 0..count {
        running ^= segments[k];
        in_parity.push(running);
    }
    let total_parity = running ^ segments[count];
    let out_parity = in_parity.iter().map(|p| p ^ total_parity).collect();
    Ok(Chain { scan_in: scan_in.into(), scan_out: scan_out.into(), flops: flops_back, in_parity, out_parity, total_parity })
}
