// =============================================================================
// model.rs: one test cycle of the routed netlist as a gate network
// =============================================================================

use crate::liberty::{self, Direction, Expr, Library};
use crate::verilog::Module;
use std::collections::{BTreeMap, HashMap};

pub const OUTPUT_SLOT: u8 = 255;

#[derive(Clone, Debug)]
pub enum Instr {
    Load(u8),
    Const(u8), // 0, 1, 2 = unknown
    Not,
    And(u8),
    Or(u8),
    Xor,
    Mux, // select, when 0, when 1
}

#[derive(Clone, Copy, PartialEq, Eq, Debug)]
pub enum CellKind {
    Comb,
    Flop,
    Latch,
    ClockGate,
    PadIn,
    PadOut,
    PadSupply,
    Memory,
    Physical,
}

#[derive(Clone, Debug)]
pub struct CellInstance {
    pub name: String,
    pub cell: String,
    pub kind: CellKind,
    pub unit: String,
    pub clock: bool,
}

// A stuck-at site: one pin of one logic cell, and where the network sees it
#[derive(Clone, Debug)]
pub struct Site {
    pub cell: u32,
    pub pin: String,
    pub output: bool,
    pub net: Option<u32>,
    pub injections: Vec<(u32, u8)>,
}

#[derive(Clone, Debug)]
pub struct Flop {
    pub cell: u32,
    pub state: u32,
    pub q: u32,
    pub q_n: u32,
    pub capture: u32,
}

#[derive(Clone, Debug)]
pub struct Store {
    pub state: u32,
    pub next: u32,
}

#[derive(Clone, Copy, PartialEq, Eq, Debug)]
pub enum InputRole {
    Pin,
    State,
    Store,
    Unknown,
    Fixed(u8),
}

pub struct Model {
    pub programs: Vec<Vec<Instr>>,
    pub program_of: Vec<u32>,
    pub fanin_start: Vec<u32>,
    pub fanin: Vec<u32>,
    pub fanout_start: Vec<u32>,
    pub fanout: Vec<u32>,
    pub level: Vec<u32>,
    pub order: Vec<u32>,
    pub role: Vec<InputRole>,
    pub node_cell: Vec<u32>,
    pub cells: Vec<CellInstance>,
    pub net_node: Vec<u32>,
    pub net_loads: Vec<Vec<(u32, String)>>,
    pub pins: Vec<(String, u32)>,
    pub outputs: Vec<(String, u32)>,
    pub flops: Vec<Flop>,
    pub stores: Vec<Store>,
    pub unknowns: Vec<u32>,
    pub memory_inputs: Vec<u32>,
    pub sites: Vec<Site>,
}

pub const NO_NODE: u32 = u32::MAX;

struct Builder {
    programs: Vec<Vec<Instr>>,
    program_index: HashMap<String, u32>,
    program_of: Vec<u32>,
    fanins: Vec<Vec<u32>>,
    pending: Vec<Vec<Pending>>,
    role: Vec<InputRole>,
    node_cell: Vec<u32>,
}

#[derive(Clone, Copy)]
enum Pending {
    Node(u32),
    Net(u32, u8),
}

impl Builder {
    fn program(&mut self, key: &str, make: impl FnOnce() -> Vec<Instr>) -> u32 {
        if let Some(&index) = self.program_index.get(key) {
            return index;
        }
        self.programs.push(make());
        let index = (self.programs.len() - 1) as u32;
        self.program_index.insert(key.to_string(), index);
        index
    }
    fn node(&mut self, program: u32, inputs: Vec<Pending>, cell: u32) -> u32 {
        self.program_of.push(program);
        self.fanins.push(Vec::new());
        self.pending.push(inputs);
        self.role.push(InputRole::Pin);
        self.node_cell.push(cell);
        (self.program_of.len() - 1) as u32
    }
    fn input(&mut self, role: InputRole, cell: u32) -> u32 {
        let node = self.node(u32::MAX, Vec::new(), cell);
        self.role[node as usize] = role;
        node
    }
}

fn compile(expr: &Expr, variables: &[String], code: &mut Vec<Instr>) -> Result<(), String> {
    match expr {
        Expr::Const(value) => code.push(Instr::Const(*value as u8)),
        Expr::Var(name) => {
            let slot = variables.iter().position(|v| v == name).ok_or(format!("unknown pin {name}"))?;
            code.push(Instr::Load(slot as u8));
        }
        Expr::Not(inner) => {
            compile(inner, variables, code)?;
            code.push(Instr::Not);
        }
        Expr::And(terms) | Expr::Or(terms) => {
            for term in terms {
                compile(term, variables, code)?;
            }
            code.push(if matches!(expr, Expr::And(_)) { Instr::And(terms.len() as u8) } else { Instr::Or(terms.len() as u8) });
        }
        Expr::Xor(left, right) => {
            compile(left, variables, code)?;
            compile(right, variables, code)?;
            code.push(Instr::Xor);
        }
    }
    Ok(())
}

fn variables_of(expr: &Expr, out: &mut Vec<String>) {
    match expr {
        Expr::Var(name) => {
            if !out.contains(name) {
                out.push(name.clone())
            }
        }
        Expr::Not(inner) => variables_of(inner, out),
        Expr::And(terms) | Expr::Or(terms) => terms.iter().for_each(|t| variables_of(t, out)),
        Expr::Xor(left, right) => {
            variables_of(left, out);
            variables_of(right, out)
        }
        Expr::Const(_) => {}
    }
}

fn kind_of(cell: &str, library: &Library) -> Result<CellKind, String> {
    Ok(if cell.starts_with("sg13g2_sdfrbpq") || cell.starts_with("sg13g2_sdfrbp_") {
        CellKind::Flop
    } else if cell.starts_with("sg13g2_dllrq") {
        CellKind::Latch
    } else if cell.starts_with("sg13g2_slgcp") {
        CellKind::ClockGate
    } else if cell.starts_with("sg13g2_IOPadIn") {
        CellKind::PadIn
    } else if cell.starts_with("sg13g2_IOPadOut") {
        CellKind::PadOut
    } else if cell.starts_with("sg13g2_IOPad") {
        CellKind::PadSupply
    } else if cell.starts_with("RM_IHPSG13") {
        CellKind::Memory
    } else if cell.starts_with("bondpad_") || cell.starts_with("sg13g2_Filler") || cell.starts_with("sg13g2_Corner") {
        CellKind::Physical
    } else {
        let definition = library.get(cell).ok_or(format!("cell {cell} is in no Liberty file"))?;
        let outputs = definition.pins.iter().filter(|p| p.direction == Direction::Output).count();
        if !definition.sequential && outputs == 0 {
            return Ok(CellKind::Physical);
        }
        if definition.sequential || outputs != 1 {
            return Err(format!("cell {cell} has no model here (sequential or {outputs} outputs)"));
        }
        CellKind::Comb
    })
}

const SPARE_UNIT: &str = "spare cells";

fn unit_of_name(name: &str) -> Option<String> {
    if name.starts_with("spare_g") {
        return Some(SPARE_UNIT.into());
    }
    let parts: Vec<&str> = name.split('.').collect();
    if parts.len() >= 3 && parts[0] == "u_core" {
        Some(parts[1].to_string())
    } else {
        None
    }
}

pub struct Settings {
    pub clock: String,
}

pub fn build(module: &Module, library: &Library, settings: &Settings) -> Result<Model, String> {
    // Nets
    let mut net_index: HashMap<String, u32> = HashMap::new();
    let mut net_names: Vec<String> = Vec::new();
    let net_of = |name: &str, net_index: &mut HashMap<String, u32>, net_names: &mut Vec<String>| -> u32 {
        if let Some(&index) = net_index.get(name) {
            return index;
        }
        net_names.push(name.to_string());
        net_index.insert(name.to_string(), (net_names.len() - 1) as u32);
        (net_names.len() - 1) as u32
    };
    for port in &module.ports {
        for bit in &port.bits {
            net_of(bit, &mut net_index, &mut net_names);
        }
    }
    if !module.assigns.is_empty() {
        return Err(format!("{} assign statements: not expected in a routed netlist", module.assigns.len()));
    }

    // Cells and their pin nets
    let mut cells = Vec::new();
    let mut connections: Vec<BTreeMap<String, Vec<u32>>> = Vec::new();
    for instance in &module.instances {
        let kind = kind_of(&instance.cell, library)?;
        let mut pins = BTreeMap::new();
        for (pin, nets) in &instance.pins {
            let ids: Vec<u32> = nets.iter().map(|n| net_of(n, &mut net_index, &mut net_names)).collect();
            pins.insert(pin.clone(), ids);
        }
        cells.push(CellInstance {
            name: instance.name.clone(),
            cell: instance.cell.clone(),
            kind,
            unit: unit_of_name(&instance.name).unwrap_or_default(),
            clock: false,
        });
        connections.push(pins);
    }
    let net_count = net_names.len();

    // Drivers and loads
    let mut driver: Vec<Option<(u32, String)>> = vec![None; net_count];
    let mut net_loads: Vec<Vec<(u32, String)>> = vec![Vec::new(); net_count];
    let direction_of = |cell: &CellInstance, pin: &str| -> Result<Direction, String> {
        let definition = library.get(&cell.cell).ok_or(format!("cell {} is in no Liberty file", cell.cell))?;
        Ok(definition.pin(pin).ok_or(format!("{} has no pin {pin}", cell.cell))?.direction)
    };
    for (index, cell) in cells.iter().enumerate() {
        if cell.kind == CellKind::Physical {
            continue;
        }
        for (pin, nets) in &connections[index] {
            let direction = direction_of(cell, pin)?;
            for &net in nets {
                match (cell.kind, direction) {
                    (CellKind::PadIn, _) if pin == "pad" => net_loads[net as usize].push((index as u32, pin.clone())),
                    (CellKind::PadOut, _) if pin == "pad" => {
                        driver[net as usize] = Some((index as u32, pin.clone()));
                    }
                    (_, Direction::Output) => {
                        if let Some((other, _)) = &driver[net as usize] {
                            return Err(format!("net {} has two drivers ({} and {})", net_names[net as usize],
                                cells[*other as usize].name, cell.name));
                        }
                        driver[net as usize] = Some((index as u32, pin.clone()));
                    }
                    (_, Direction::Input) => net_loads[net as usize].push((index as u32, pin.clone())),
                    (_, Direction::Inout) => {}
                }
            }
        }
    }

    // Nets that move with the test clock, and those needed once it has risen
    let port_nets: HashMap<String, (bool, u32)> = module
        .ports
        .iter()
        .flat_map(|p| p.bits.iter().map(move |b| (b.clone(), p.output)))
        .map(|(b, o)| (b.clone(), (o, net_index[&b])))
        .collect();
    let clock_net = port_nets.get(&settings.clock).ok_or(format!("no clock port {}", settings.clock))?.1;
    let mut moving = vec![false; net_count];
    let mut stack = vec![clock_net];
    moving[clock_net as usize] = true;
    let output_nets = |cell: u32| -> Vec<u32> {
        let c = &cells[cell as usize];
        let mut out = Vec::new();
        for (pin, nets) in &connections[cell as usize] {
            let is_output = match c.kind {
                CellKind::PadIn => pin == "p2c",
                CellKind::PadOut => false,
                _ => direction_of(c, pin).map(|d| d == Direction::Output).unwrap_or(false),
            };
            if is_output {
                out.extend(nets.iter().copied());
            }
        }
        out
    };
    let outs: Vec<Vec<u32>> = (0..cells.len() as u32).map(|c| output_nets(c)).collect();
    let output_nets = |cell: u32| -> Vec<u32> { outs[cell as usize].clone() };
    while let Some(net) = stack.pop() {
        for (cell, pin) in &net_loads[net as usize] {
            let kind = cells[*cell as usize].kind;
            let passes = match kind {
                CellKind::Comb | CellKind::PadIn => true,
                CellKind::ClockGate => pin == "CLK",
                CellKind::Latch => pin == "GATE_N",
                _ => false,
            };
            if passes {
                for out in output_nets(*cell) {
                    if !moving[out as usize] {
                        moving[out as usize] = true;
                        stack.push(out);
                    }
                }
            }
        }
    }
    let mut late = vec![false; net_count];
    let mut stack: Vec<u32> = Vec::new();
    for (index, cell) in cells.iter().enumerate() {
        let clock_pin = match cell.kind {
            CellKind::Flop | CellKind::ClockGate => "CLK",
            CellKind::Latch => "GATE_N",
            _ => continue,
        };
        if let Some(nets) = connections[index].get(clock_pin) {
            for &net in nets {
                if moving[net as usize] && !late[net as usize] {
                    late[net as usize] = true;
                    stack.push(net);
                }
            }
        }
    }
    while let Some(net) = stack.pop() {
        if let Some((cell, _)) = &driver[net as usize] {
            let c = &cells[*cell as usize];
            let inputs: Vec<u32> = match c.kind {
                CellKind::Comb => connections[*cell as usize]
                    .iter()
                    .filter(|(pin, _)| direction_of(c, pin).map(|d| d == Direction::Input).unwrap_or(false))
                    .flat_map(|(_, nets)| nets.clone())
                    .collect(),
                CellKind::PadIn => connections[*cell as usize].get("pad").cloned().unwrap_or_default(),
                CellKind::ClockGate => connections[*cell as usize].get("CLK").cloned().unwrap_or_default(),
                CellKind::Latch => connections[*cell as usize].get("GATE_N").cloned().unwrap_or_default(),
                _ => Vec::new(),
            };
            for input in inputs {
                if moving[input as usize] && !late[input as usize] {
                    late[input as usize] = true;
                    stack.push(input);
                }
            }
        }
    }
    let clock_cells: Vec<bool> = (0..cells.len()).map(|i| outs[i].iter().any(|&n| moving[n as usize] && late[n as usize])).collect();
    for (index, cell) in cells.iter_mut().enumerate() {
        cell.clock = clock_cells[index];
    }

    // Nodes: first every net's driver at both phases, then the flops' captures
    let mut builder = Builder {
        programs: Vec::new(),
        program_index: HashMap::new(),
        program_of: Vec::new(),
        fanins: Vec::new(),
        pending: Vec::new(),
        role: Vec::new(),
        node_cell: Vec::new(),
    };
    let buffer = builder.program("buffer", || vec![Instr::Load(0)]);
    let inverter = builder.program("inverter", || vec![Instr::Load(0), Instr::Not]);
    let mut net_node = vec![NO_NODE; net_count];
    let mut late_node = vec![NO_NODE; net_count];
    let mut pins = Vec::new();
    let mut outputs = Vec::new();
    let mut unknowns = Vec::new();
    let mut memory_inputs = Vec::new();
    let mut flops = Vec::new();
    let mut stores = Vec::new();
    let mut sites: Vec<Site> = Vec::new();
    let mut pending_stores: Vec<(u32, u32)> = Vec::new();

    for port in &module.ports {
        for bit in &port.bits {
            let net = net_index[bit];
            if port.output {
                outputs.push((bit.clone(), net));
            } else if net == clock_net {
                net_node[net as usize] = builder.input(InputRole::Fixed(0), u32::MAX);
                late_node[net as usize] = builder.input(InputRole::Fixed(1), u32::MAX);
                pins.push((bit.clone(), net_node[net as usize]));
            } else {
                net_node[net as usize] = builder.input(InputRole::Pin, u32::MAX);
                pins.push((bit.clone(), net_node[net as usize]));
            }
        }
    }

    let pin_net = |cell: usize, pin: &str| -> Option<u32> { connections[cell].get(pin).and_then(|n| n.first().copied()) };
    for index in 0..cells.len() {
        let cell = cells[index].clone();
        let id = index as u32;
        let net = |pin: &str| pin_net(index, pin);
        match cell.kind {
            CellKind::PadIn => {
                let (pad, p2c) = (net("pad").ok_or("pad")?, net("p2c"));
                if let Some(p2c) = p2c {
                    let node = builder.node(buffer, vec![Pending::Net(pad, 0)], id);
                    net_node[p2c as usize] = node;
                    if moving[p2c as usize] && late[p2c as usize] {
                        late_node[p2c as usize] = builder.node(buffer, vec![Pending::Net(pad, 1)], id);
                    }
                }
            }
            CellKind::PadOut | CellKind::PadSupply | CellKind::Physical => {}
            CellKind::Memory => {
                let definition = &library[&cell.cell];
                for (pin, nets) in &connections[index] {
                    let direction = definition.pin(pin).map(|p| p.direction);
                    for &n in nets {
                        match direction {
                            Some(Direction::Output) => {
                                let node = builder.input(InputRole::Unknown, id);
                                net_node[n as usize] = node;
                                unknowns.push(node);
                            }
                            Some(Direction::Input) => memory_inputs.push(n),
                            _ => return Err(format!("{}: pin {pin} has no direction", cell.cell)),
                        }
                    }
                }
            }
            CellKind::Comb => {
                let definition = &library[&cell.cell];
                let output = definition.pins.iter().find(|p| p.direction == Direction::Output).unwrap();
                let function = output.function.clone().ok_or(format!("{}: no function", cell.cell))?;
                let expr = liberty::parse_function(&function).map_err(|e| format!("{}: {e}", cell.cell))?;
                let mut variables = Vec::new();
                variables_of(&expr, &mut variables);
                let key = format!("cell {}", cell.cell);
                let mut code = Vec::new();
                compile(&expr, &variables, &mut code)?;
                let program = builder.program(&key, || code);
                let out_net = net(&output.name);
                let early: Vec<Pending> = variables
                    .iter()
                    .map(|v| net(v).map(|n| Pending::Net(n, 0)).ok_or(format!("{} {}: pin {v} open", cell.cell, cell.name)))
                    .collect::<Result<_, _>>()?;
                let node0 = builder.node(program, early, id);
                let mut node1 = NO_NODE;
                if let Some(out) = out_net {
                    net_node[out as usize] = node0;
                    if moving[out as usize] && late[out as usize] {
                        let inputs = variables.iter().map(|v| Pending::Net(net(v).unwrap(), 1)).collect();
                        node1 = builder.node(program, inputs, id);
                        late_node[out as usize] = node1;
                    }
                }
                for (slot, variable) in variables.iter().enumerate() {
                    let mut injections = vec![(node0, slot as u8)];
                    if node1 != NO_NODE {
                        injections.push((node1, slot as u8));
                    }
                    sites.push(Site { cell: id, pin: variable.clone(), output: false, net: net(variable), injections });
                }
                let mut injections = Vec::new();
                if out_net.is_some() {
                    injections.push((node0, OUTPUT_SLOT));
                    if node1 != NO_NODE {
                        injections.push((node1, OUTPUT_SLOT));
                    }
                }
                sites.push(Site { cell: id, pin: output.name.clone(), output: true, net: out_net, injections });
            }
            CellKind::Flop => {
                let state = builder.input(InputRole::State, id);
                let q = builder.node(buffer, vec![Pending::Node(state)], id);
                let pins_used = ["CLK", "RESET_B", "SCE", "SCD", "D"];
                for pin in pins_used {
                    if net(pin).is_none() {
                        return Err(format!("{}: pin {pin} open", cell.name));
                    }
                }
                // RB ? (edge ? (SCE ? SCD : D) : Q) : 0, edge = !CLK0 & CLK1
                let program = builder.program("capture", || {
                    vec![
                        Instr::Load(2),
                        Instr::Load(0),
                        Instr::Not,
                        Instr::Load(1),
                        Instr::And(2),
                        Instr::Load(6),
                        Instr::Load(3),
                        Instr::Load(5),
                        Instr::Load(4),
                        Instr::Mux,
                        Instr::Mux,
                        Instr::And(2),
                    ]
                });
                let clk = net("CLK").unwrap();
                let capture = builder.node(
                    program,
                    vec![
                        Pending::Net(clk, 0),
                        Pending::Net(clk, 1),
                        Pending::Net(net("RESET_B").unwrap(), 0),
                        Pending::Net(net("SCE").unwrap(), 0),
                        Pending::Net(net("SCD").unwrap(), 0),
                        Pending::Net(net("D").unwrap(), 0),
                        Pending::Node(state),
                    ],
                    id,
                );
                if let Some(out) = net("Q") {
                    net_node[out as usize] = q;
                }
                // Spare flops have a Q_N as well, mostly open
                let has_q_n = library[&cell.cell].pin("Q_N").is_some();
                let q_n = match net("Q_N") {
                    Some(out) if has_q_n => {
                        let node = builder.node(inverter, vec![Pending::Node(state)], id);
                        net_node[out as usize] = node;
                        node
                    }
                    _ => NO_NODE,
                };
                flops.push(Flop { cell: id, state, q, q_n, capture });
                for (pin, slots) in [("CLK", vec![0u8, 1]), ("RESET_B", vec![2]), ("SCE", vec![3]), ("SCD", vec![4]), ("D", vec![5])] {
                    sites.push(Site {
                        cell: id,
                        pin: pin.to_string(),
                        output: false,
                        net: net(pin),
                        injections: slots.iter().map(|&s| (capture, s)).collect(),
                    });
                }
                sites.push(Site {
                    cell: id,
                    pin: "Q".into(),
                    output: true,
                    net: net("Q"),
                    injections: if net("Q").is_some() { vec![(q, OUTPUT_SLOT)] } else { vec![] },
                });
                if has_q_n {
                    sites.push(Site {
                        cell: id,
                        pin: "Q_N".into(),
                        output: true,
                        net: net("Q_N"),
                        injections: if q_n != NO_NODE { vec![(q_n, OUTPUT_SLOT)] } else { vec![] },
                    });
                }
            }
            CellKind::Latch => {
                // Transparent while GATE_N is low: RB ? (GN ? held : D) : 0
                let state = builder.input(InputRole::Store, id);
                let program = builder.program("latch", || {
                    vec![Instr::Load(2), Instr::Load(1), Instr::Load(0), Instr::Load(3), Instr::Mux, Instr::And(2)]
                });
                let (d, gate, reset) = (net("D").ok_or("D")?, net("GATE_N").ok_or("GATE_N")?, net("RESET_B").ok_or("RESET_B")?);
                let early = builder.node(
                    program,
                    vec![Pending::Net(d, 0), Pending::Net(gate, 0), Pending::Net(reset, 0), Pending::Node(state)],
                    id,
                );
                let late_value = builder.node(
                    program,
                    vec![Pending::Net(d, 0), Pending::Net(gate, 1), Pending::Net(reset, 0), Pending::Node(early)],
                    id,
                );
                let q = builder.node(buffer, vec![Pending::Node(early)], id);
                let mut q_injections = vec![(q, OUTPUT_SLOT)];
                if let Some(out) = net("Q") {
                    net_node[out as usize] = q;
                    if moving[out as usize] && late[out as usize] {
                        let q1 = builder.node(buffer, vec![Pending::Node(late_value)], id);
                        late_node[out as usize] = q1;
                        q_injections.push((q1, OUTPUT_SLOT));
                    }
                }
                pending_stores.push((state, late_value));
                for (pin, slot) in [("D", 0u8), ("GATE_N", 1), ("RESET_B", 2)] {
                    sites.push(Site { cell: id, pin: pin.into(), output: false, net: net(pin),
                        injections: vec![(early, slot), (late_value, slot)] });
                }
                sites.push(Site { cell: id, pin: "Q".into(), output: true, net: net("Q"), injections: q_injections });
            }
            CellKind::ClockGate => {
                // Latch open while CLK is low on GATE | SCE, then GCLK = CLK & latch
                let state = builder.input(InputRole::Store, id);
                let hold = builder.program("gate latch", || {
                    vec![Instr::Load(0), Instr::Load(1), Instr::Load(2), Instr::Or(2), Instr::Load(3), Instr::Mux]
                });
                let and = builder.program("and2", || vec![Instr::Load(0), Instr::Load(1), Instr::And(2)]);
                let (clk, gate, sce) = (net("CLK").ok_or("CLK")?, net("GATE").ok_or("GATE")?, net("SCE").ok_or("SCE")?);
                let latch0 = builder.node(hold, vec![Pending::Net(clk, 0), Pending::Net(gate, 0), Pending::Net(sce, 0), Pending::Node(state)], id);
                let gclk0 = builder.node(and, vec![Pending::Net(clk, 0), Pending::Node(latch0)], id);
                let latch1 = builder.node(hold, vec![Pending::Net(clk, 1), Pending::Net(gate, 0), Pending::Net(sce, 0), Pending::Node(latch0)], id);
                let gclk1 = builder.node(and, vec![Pending::Net(clk, 1), Pending::Node(latch1)], id);
                pending_stores.push((state, latch1));
                if let Some(out) = net("GCLK") {
                    net_node[out as usize] = gclk0;
                    late_node[out as usize] = gclk1;
                }
                sites.push(Site { cell: id, pin: "GATE".into(), output: false, net: net("GATE"), injections: vec![(latch0, 1), (latch1, 1)] });
                sites.push(Site { cell: id, pin: "SCE".into(), output: false, net: net("SCE"), injections: vec![(latch0, 2), (latch1, 2)] });
                sites.push(Site { cell: id, pin: "CLK".into(), output: false, net: net("CLK"),
                    injections: vec![(latch0, 0), (gclk0, 0), (latch1, 0), (gclk1, 0)] });
                sites.push(Site { cell: id, pin: "GCLK".into(), output: true, net: net("GCLK"),
                    injections: vec![(gclk0, OUTPUT_SLOT), (gclk1, OUTPUT_SLOT)] });
            }
        }
    }

    // Undriven nets read as unknown
    for net in 0..net_count {
        if net_node[net] == NO_NODE && !net_loads[net].is_empty() {
            let node = builder.input(InputRole::Unknown, u32::MAX);
            net_node[net] = node;
            eprintln!("warning: net {} has no driver and reads as unknown", net_names[net]);
        }
    }

    // Resolve the fanins
    let node_count = builder.program_of.len();
    for node in 0..node_count {
        let pending = std::mem::take(&mut builder.pending[node]);
        let mut fanins = Vec::with_capacity(pending.len());
        for p in pending {
            fanins.push(match p {
                Pending::Node(n) => n,
                Pending::Net(n, phase) => {
                    let late_id = late_node[n as usize];
                    let id = if phase == 1 && late_id != NO_NODE { late_id } else { net_node[n as usize] };
                    if id == NO_NODE {
                        return Err(format!("net {} is read but has no driver node", net_names[n as usize]));
                    }
                    id
                }
            });
        }
        builder.fanins[node] = fanins;
    }
    for (state, next) in pending_stores {
        stores.push(Store { state, next });
    }

    // Flatten, fan out and order by level
    let mut fanin_start = vec![0u32];
    let mut fanin = Vec::new();
    for list in &builder.fanins {
        fanin.extend(list.iter().copied());
        fanin_start.push(fanin.len() as u32);
    }
    let mut fanout_count = vec![0u32; node_count];
    for &f in &fanin {
        fanout_count[f as usize] += 1;
    }
    let mut fanout_start = vec![0u32; node_count + 1];
    for node in 0..node_count {
        fanout_start[node + 1] = fanout_start[node] + fanout_count[node];
    }
    let mut fill = fanout_start.clone();
    let mut fanout = vec![0u32; fanin.len()];
    for node in 0..node_count {
        for &f in &builder.fanins[node] {
            fanout[fill[f as usize] as usize] = node as u32;
            fill[f as usize] += 1;
        }
    }
    let mut remaining: Vec<u32> = builder.fanins.iter().map(|f| f.len() as u32).collect();
    let mut level = vec![0u32; node_count];
    let mut order = Vec::with_capacity(node_count);
    let mut ready: Vec<u32> = (0..node_count as u32).filter(|&n| remaining[n as usize] == 0).collect();
    while let Some(node) = ready.pop() {
        if builder.program_of[node as usize] != u32::MAX {
            order.push(node);
        }
        for k in fanout_start[node as usize]..fanout_start[node as usize + 1] {
            let next = fanout[k as usize] as usize;
            level[next] = level[next].max(level[node as usize] + 1);
            remaining[next] -= 1;
            if remaining[next] == 0 {
                ready.push(next as u32);
            }
        }
    }
    if remaining.iter().any(|&r| r > 0) {
        let stuck = remaining.iter().filter(|&&r| r > 0).count();
        return Err(format!("the test cycle has a combinational loop through {stuck} nodes"));
    }
    order.sort_by_key(|&n| level[n as usize]);

    // Units: a cell without a hierarchical name takes that of its nearest
    // named load, else driver. Spare flops share the scan enable tree and
    // the chain's hold buffers with the units, so a spare load names no cell.
    let mut unit: Vec<String> = cells.iter().map(|c| c.unit.clone()).collect();
    for cell in cells.iter_mut() {
        if cell.clock && cell.kind == CellKind::Comb {
            cell.unit = "clock network".into();
        }
    }
    for (i, c) in cells.iter().enumerate() {
        if c.unit == "clock network" {
            unit[i] = c.unit.clone();
        }
    }
    for pass in 0..2 {
        let mut changed = true;
        while changed {
            changed = false;
            for index in (0..cells.len()).rev() {
                if !unit[index].is_empty() {
                    continue;
                }
                let mut found = None;
                if pass == 0 {
                    for out in output_nets(index as u32) {
                        for (load, _) in &net_loads[out as usize] {
                            let name = &unit[*load as usize];
                            if !name.is_empty() && name != "clock network" && name != SPARE_UNIT {
                                found = Some(unit[*load as usize].clone());
                                break;
                            }
                        }
                    }
                } else {
                    for nets in connections[index].values() {
                        for &n in nets {
                            if let Some((d, _)) = &driver[n as usize] {
                                if !unit[*d as usize].is_empty() {
                                    found = Some(unit[*d as usize].clone());
                                }
                            }
                        }
                    }
                }
                if let Some(u) = found {
                    unit[index] = u;
                    changed = true;
                }
            }
        }
    }
    for (index, cell) in cells.iter_mut().enumerate() {
        cell.unit = if unit[index].is_empty() { "chip top".into() } else { unit[index].clone() };
    }

    let role = builder.role;
    let outputs: Vec<(String, u32)> = outputs
        .into_iter()
        .map(|(name, net)| {
            let driver_cell = driver[net as usize].as_ref().map(|(c, _)| *c);
            let source = driver_cell.and_then(|c| pin_net(c as usize, "c2p")).map(|n| net_node[n as usize]).unwrap_or(NO_NODE);
            (name, source)
        })
        .collect();
    let memory_inputs: Vec<u32> = memory_inputs.iter().map(|&n| net_node[n as usize]).filter(|&n| n != NO_NODE).collect();
    Ok(Model {
        programs: builder.programs,
        program_of: builder.program_of,
        fanin_start,
        fanin,
        fanout_start,
        fanout,
        level,
        order,
        role,
        node_cell: builder.node_cell,
        cells,
        net_node,
        net_loads,
        pins,
        outputs,
        flops,
        stores,
        unknowns,
        memory_inputs,
        sites,
    })
}

impl Model {
    pub fn fanins(&self, node: u32) -> &[u32] {
        &self.fanin[self.fanin_start[node as usize] as usize..self.fanin_start[node as usize + 1] as usize]
    }
    pub fn fanouts(&self, node: u32) -> &[u32] {
        &self.fanout[self.fanout_start[node as usize] as usize..self.fanout_start[node as usize + 1] as usize]
    }
    pub fn node_count(&self) -> usize {
        self.program_of.len()
    }
    pub fn pin_node(&self, name: &str) -> Option<u32> {
        self.pins.iter().find(|(n, _)| n == name).map(|(_, node)| *node)
    }
}
