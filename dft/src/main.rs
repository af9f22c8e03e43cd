// =============================================================================
// main.rs: stuck-at patterns and coverage for the scan chip
// =============================================================================

mod chains;
mod faults;
mod faultsim;
mod liberty;
mod model;
mod sha256;
mod sim;
mod verilog;

use faults::{fault_site, fault_value, Class};
use faultsim::{Injection, Pattern, Rng, Setup};
use model::{InputRole, Model};
use sim::{Value, WIDTH};
use std::collections::{BTreeMap, HashMap, HashSet};
use std::fmt::Write as _;
use std::time::Instant;

struct Options {
    netlist: String,
    revision: String,
    liberty: Vec<String>,
    clock: String,
    scan_enable: String,
    fixed: Vec<(String, u8)>,
    resets: Vec<String>,
    chains: Vec<(String, String)>,
    seed: u64,
    random_blocks: usize,
    generator: Option<String>,
    partitions: usize,
    jobs: usize,
    pattern_cap: usize,
    threads: usize,
    sample: usize,
    chain_sample: usize,
    generator_sample: usize,
    out: String,
}

fn parse_options() -> Result<Options, String> {
    let args: Vec<String> = std::env::args().skip(1).collect();
    if args.first().map(|s| s.as_str()) != Some("atpg") {
        return Err("usage: dft atpg --netlist FILE --revision NAME --liberty FILE... --out DIR [options]".into());
    }
    let mut options = Options {
        netlist: String::new(),
        revision: String::new(),
        liberty: Vec::new(),
        clock: "core_clk".into(),
        scan_enable: "scan_en".into(),
        fixed: Vec::new(),
        resets: Vec::new(),
        chains: Vec::new(),
        seed: 1,
        random_blocks: 32,
        generator: None,
        partitions: 8,
        jobs: 8,
        pattern_cap: usize::MAX,
        threads: 8,
        sample: 1000,
        chain_sample: usize::MAX,
        generator_sample: usize::MAX,
        out: String::new(),
    };
    let mut index = 1;
    while index < args.len() {
        let key = args[index].as_str();
        let value = args.get(index + 1).cloned().ok_or(format!("{key} needs a value"))?;
        let number = || value.parse::<usize>().map_err(|_| format!("{key}: {value} is not a number"));
        match key {
            "--netlist" => options.netlist = value.clone(),
            "--revision" => options.revision = value.clone(),
            "--liberty" => options.liberty.push(value.clone()),
            "--clock" => options.clock = value.clone(),
            "--scan-enable" => options.scan_enable = value.clone(),
            "--fixed" => {
                let (name, v) = value.split_once('=').ok_or("--fixed takes NAME=0|1")?;
                options.fixed.push((name.into(), v.parse().map_err(|_| "--fixed value")?));
            }
            "--reset" => options.resets.push(value.clone()),
            "--chain" => {
                let (i, o) = value.split_once(':').ok_or("--chain takes SCAN_IN:SCAN_OUT")?;
                options.chains.push((i.into(), o.into()));
            }
            "--seed" => options.seed = number()? as u64,
            "--random-blocks" => options.random_blocks = number()?,
            "--generator" => options.generator = Some(value.clone()),
            "--partitions" => options.partitions = number()?,
            "--jobs" => options.jobs = number()?,
            "--pattern-cap" => options.pattern_cap = number()?,
            "--threads" => options.threads = number()?,
            "--sample" => options.sample = number()?,
            "--chain-sample" => options.chain_sample = number()?,
            "--generator-sample" => options.generator_sample = number()?,
            "--out" => options.out = value.clone(),
            _ => return Err(format!("unknown option {key}")),
        }
        index += 2;
    }
    if options.netlist.is_empty() || options.revision.is_empty() || options.liberty.is_empty() || options.out.is_empty()
        || options.chains.is_empty() {
        return Err("--netlist, --revision, --liberty, --chain and --out are required".into());
    }
    if !options.revision.chars().all(|c| c.is_ascii_alphanumeric()) {
        return Err(format!("--revision {}: letters and digits only", options.revision));
    }
    Ok(options)
}

fn main() {
    if let Err(message) = run() {
        eprintln!("dft: FAIL: {message}");
        std::process::exit(1);
    }
}

fn log(text: &str) {
    println!("{text}");
}

struct Run {
    model: Model,
    representative: Vec<u32>,
    injections: Vec<Vec<Injection>>,
}

fn injections_of(model: &Model, fault: u32) -> Vec<Injection> {
    let site = &model.sites[fault_site(fault)];
    site.injections.iter().map(|&(node, slot)| (node, slot, fault_value(fault))).collect()
}

fn run() -> Result<(), String> {
    let options = parse_options()?;
    let started = Instant::now();
    std::fs::create_dir_all(&options.out).map_err(|e| format!("{}: {e}", options.out))?;

    // Model
    let mut library = liberty::Library::new();
    for path in &options.liberty {
        liberty::read(path, &mut library)?;
    }
    // The digest is taken from the very bytes that are parsed
    let bytes = std::fs::read(&options.netlist).map_err(|e| format!("{}: {e}", options.netlist))?;
    let checksum = sha256::hex_digest(&bytes);
    let text = String::from_utf8(bytes).map_err(|_| format!("{}: not UTF-8 text", options.netlist))?;
    let module = verilog::parse(&options.netlist, &text)?;
    log(&format!("netlist: {} (SHA-256 {checksum}), revision {}", options.netlist, options.revision));
    let model = model::build(&module, &library, &model::Settings { clock: options.clock.clone() })?;
    let logic_cells = model.cells.iter().filter(|c| is_logic(c.kind)).count();
    log(&format!(
        "model: {} cells ({} logic), {} flops, {} latches and gate latches, {} memory outputs, {} nodes",
        model.cells.len(), logic_cells, model.flops.len(), model.stores.len(), model.unknowns.len(), model.node_count()
    ));

    // Faults
    let representative = faults::collapse(&model);
    let fault_count = representative.len();
    let mut classes: Vec<u32> = representative.clone();
    classes.sort();
    classes.dedup();
    log(&format!("faults: {} sites, {} stuck-at faults, {} after equivalence collapsing",
        model.sites.len(), fault_count, classes.len()));
    let injections: Vec<Vec<Injection>> = (0..fault_count as u32).map(|f| injections_of(&model, f)).collect();
    let run = Run { model, representative, injections };
    let model = &run.model;

    // Conditions of the test
    let pin = |name: &str| model.pin_node(name).ok_or(format!("no input pin {name}"));
    let mut held: Vec<(u32, u8)> = Vec::new();
    for (name, value) in &options.fixed {
        held.push((pin(name)?, *value));
    }
    let mut with_resets = held.clone();
    for name in &options.resets {
        with_resets.push((pin(name)?, 1));
    }
    let scan_enable = pin(&options.scan_enable)?;
    let condition = |base: &Vec<(u32, u8)>, shift: u8| {
        let mut fixed = base.clone();
        fixed.push((scan_enable, shift));
        faults::constants(model, &faults::Conditions { fixed })
    };
    let capture_held = condition(&with_resets, 0);
    let shift_held = condition(&with_resets, 1);
    let capture_free = condition(&held, 0);
    let shift_free = condition(&held, 1);

    let node_count = model.node_count();
    let shadow = faults::shadow(model, &capture_held);
    let mut all_points = vec![false; node_count];
    let mut clean_points = vec![false; node_count];
    let mut shift_points = vec![false; node_count];
    for (_, node) in &model.outputs {
        if *node != model::NO_NODE {
            all_points[*node as usize] = true;
            clean_points[*node as usize] = !shadow[*node as usize];
        }
    }
    for flop in &model.flops {
        all_points[flop.capture as usize] = true;
        clean_points[flop.capture as usize] = !shadow[flop.capture as usize];
        shift_points[flop.capture as usize] = true;
    }
    for (name, node) in &model.outputs {
        if options.chains.iter().any(|(_, o)| o == name) {
            shift_points[*node as usize] = true;
        }
    }
    let mut memory_points = all_points.clone();
    for &node in &model.memory_inputs {
        memory_points[node as usize] = true;
    }
    let seen_capture_free = faults::observable(model, &capture_free, &memory_points);
    let seen_shift_free = faults::observable(model, &shift_free, &shift_points);
    let seen_capture_held = faults::observable(model, &capture_held, &memory_points);
    let seen_shift_held = faults::observable(model, &shift_held, &shift_points);
    let seen_capture_clean = faults::observable(model, &capture_held, &clean_points);

    // An open output is unused on its own, whatever the class of its
    // representative, which is an input of the same cell
    let unused: Vec<bool> = model
        .sites
        .iter()
        .map(|s| {
            s.injections.is_empty()
                || (s.output && s.net.map_or(true, |n| model.net_loads[n as usize].is_empty()
                    && !model.outputs.iter().any(|(_, o)| *o == model.net_node[n as usize])))
        })
        .collect();
    let mut class: Vec<Class> = vec![Class::Undetected; fault_count];
    let mut shiftable = vec![false; fault_count];
    let mut capturable = vec![false; fault_count];
    for &fault in &classes {
        let site = fault_site(fault);
        let value = fault_value(fault);
        let test = |values: &[Value], seen: &[bool]| faults::testable(model, site, value, &faults::Reach { values, seen });
        class[fault as usize] = if unused[site] {
            Class::Unused
        } else if !test(&capture_free, &seen_capture_free) && !test(&shift_free, &seen_shift_free) {
            Class::Tied
        } else if !test(&capture_held, &seen_capture_held) && !test(&shift_held, &seen_shift_held) {
            Class::Reset
        } else {
            shiftable[fault as usize] = test(&shift_held, &seen_shift_held);
            capturable[fault as usize] = test(&capture_held, &seen_capture_clean);
            if !shiftable[fault as usize] && !capturable[fault as usize] { Class::Memory } else { Class::Undetected }
        };
    }
    let count_of = |class: &Vec<Class>, wanted: Class| classes.iter().filter(|&&f| class[f as usize] == wanted).count();
    log(&format!(
        "structure: {} tied, {} unused, {} behind held resets, {} in the memory shadow, {} left for the tests ({} reach the chains)",
        count_of(&class, Class::Tied), count_of(&class, Class::Unused), count_of(&class, Class::Reset),
        count_of(&class, Class::Memory), count_of(&class, Class::Undetected),
        classes.iter().filter(|&&f| shiftable[f as usize]).count()
    ));
    let mut summary = String::new();
    writeln!(summary, "netlist {}", options.netlist).unwrap();
    writeln!(summary, "netlist_sha256 {checksum}").unwrap();
    writeln!(summary, "revision {}", options.revision).unwrap();
    writeln!(summary, "cells {} logic {} flops {}", model.cells.len(), logic_cells, model.flops.len()).unwrap();
    writeln!(summary, "faults {} collapsed {}", fault_count, classes.len()).unwrap();
    writeln!(summary, "before_generation tied {} unused {} reset {} memory {} targets {}",
        count_of(&class, Class::Tied), count_of(&class, Class::Unused), count_of(&class, Class::Reset),
        count_of(&class, Class::Memory), count_of(&class, Class::Undetected)).unwrap();
    let class_of = |class: &Vec<Class>, f: usize| if unused[fault_site(f as u32)] { Class::Unused } else { class[run.representative[f] as usize] };
    let all_of = |wanted: Class| (0..fault_count).filter(|&f| class_of(&class, f) == wanted).count();
    writeln!(summary, "before_generation_uncollapsed tied {} unused {} reset {} memory {} targets {} of {}",
        all_of(Class::Tied), all_of(Class::Unused), all_of(Class::Reset), all_of(Class::Memory), all_of(Class::Undetected),
        fault_count).unwrap();

    // Chains
    let mut chain_list = Vec::new();
    for (scan_in, scan_out) in &options.chains {
        chain_list.push(chains::trace(model, &shift_held, scan_in, scan_out)?);
    }
    let traced: usize = chain_list.iter().map(|c| c.flops.len()).sum();
    log(&format!("chains: {} flops on {} chains ({})", traced, chain_list.len(),
        chain_list.iter().map(|c| c.flops.len().to_string()).collect::<Vec<_>>().join(", ")));
    let mut on_chain = vec![false; model.flops.len()];
    for chain in &chain_list {
        for &f in &chain.flops {
            if on_chain[f] {
                return Err(format!("flop {} is on two chains", model.cells[model.flops[f].cell as usize].name));
            }
            on_chain[f] = true;
        }
    }
    let off_chain = on_chain.iter().filter(|&&o| !o).count();
    if off_chain > 0 {
        return Err(format!("{off_chain} flops are on no chain"));
    }
    writeln!(summary, "chains {}", chain_list.iter().map(|c| c.flops.len().to_string()).collect::<Vec<_>>().join(" ")).unwrap();

    // Chain test: the fault-free shift must move every bit by the traced length
    let mut shift_setup_fixed = with_resets.clone();
    shift_setup_fixed.push((scan_enable, 1));
    let free_pins: Vec<u32> = model
        .pins
        .iter()
        .filter(|(_, node)| model.role[*node as usize] == InputRole::Pin && !with_resets.iter().any(|(n, _)| n == node) && *node != scan_enable)
        .map(|(_, node)| *node)
        .collect();
    let free_names: Vec<String> = model
        .pins
        .iter()
        .filter(|(_, node)| free_pins.contains(node))
        .map(|(name, _)| name.clone())
        .collect();
    let shift_setup = Setup { free_pins: free_pins.clone(), fixed: shift_setup_fixed };
    let longest = chain_list.iter().map(|c| c.flops.len()).max().unwrap();
    let test = faultsim::ChainTest {
        scan_in: chain_list.iter().map(|c| model.pin_node(&c.scan_in).unwrap()).collect(),
        scan_out: chain_list.iter().map(|c| model.outputs.iter().find(|(n, _)| *n == c.scan_out).unwrap().1).collect(),
        cycles: 2 * longest + 8,
    };
    let shift_order = faultsim::chain_order(model, &seen_shift_held, &shift_held, &[]);
    log(&format!("chain test: {} of {} nodes take part in the shift", shift_order.len(), model.order.len()));
    let chain_expected = faultsim::chain_good(model, &shift_setup, &test, &shift_order);
    for (k, chain) in chain_list.iter().enumerate() {
        let length = chain.flops.len();
        for cycle in length..test.cycles {
            let want = faultsim::chain_bit(k, cycle - length) ^ chain.total_parity;
            if chain_expected[cycle][k] != want {
                return Err(format!("chain {k}: the fault-free shift gives {} at cycle {cycle}, the trace expects {want}",
                    chain_expected[cycle][k]));
            }
        }
        for cycle in 0..length {
            if chain_expected[cycle][k] != 2 {
                return Err(format!("chain {k}: a known bit at cycle {cycle}, before the chain is flushed"));
            }
        }
    }
    log(&format!("chain test: {} cycles, the fault-free shift matches the traced order", test.cycles));

    let chain_started = Instant::now();
    let mut chain_targets: Vec<u32> = classes.iter().copied().filter(|&f| shiftable[f as usize] && class[f as usize] == Class::Undetected).collect();
    if chain_targets.len() > options.chain_sample {
        let step = chain_targets.len().div_ceil(options.chain_sample.max(1));
        chain_targets = chain_targets.into_iter().step_by(step).collect();
        log(&format!("chain test: a sample of {} faults, every {step}th", chain_targets.len()));
        writeln!(summary, "chain_sample {}", chain_targets.len()).unwrap();
    }
    // Unknown power-up state first; what it leaves must fail from an all-0 and an all-1 state both
    let unknown_hits = chain_test(model, &run, &chain_targets, &shift_setup, &test, &chain_expected, &seen_shift_held, &shift_held, options.threads, 2);
    let left: Vec<u32> = chain_targets.iter().copied().filter(|f| !unknown_hits.contains(f)).collect();
    let zero_hits = chain_test(model, &run, &left, &shift_setup, &test, &chain_expected, &seen_shift_held, &shift_held, options.threads, 0);
    let left_zero: Vec<u32> = left.iter().copied().filter(|f| zero_hits.contains(f)).collect();
    let one_hits = chain_test(model, &run, &left_zero, &shift_setup, &test, &chain_expected, &seen_shift_held, &shift_held, options.threads, 1);
    for &f in &chain_targets {
        if unknown_hits.contains(&f) || one_hits.contains(&f) {
            class[f as usize] = Class::Chain;
        }
    }
    log(&format!("chain test: {} from an unknown state, {} more from both all-0 and all-1 states", unknown_hits.len(), one_hits.len()));
    writeln!(summary, "chain_test unknown_state {} both_known_states {}", unknown_hits.len(), one_hits.len()).unwrap();
    log(&format!("chain test: {} of {} faults that reach the chains detected ({:.0} s)",
        count_of(&class, Class::Chain), chain_targets.len(), chain_started.elapsed().as_secs_f64()));

    // Capture patterns
    let mut capture_fixed = with_resets.clone();
    capture_fixed.push((scan_enable, 0));
    let setup = Setup { free_pins: free_pins.clone(), fixed: capture_fixed };
    let mut observed = vec![false; node_count];
    for (_, node) in &model.outputs {
        if *node != model::NO_NODE {
            observed[*node as usize] = true;
        }
    }
    for flop in &model.flops {
        observed[flop.capture as usize] = true;
    }
    let targets: Vec<u32> = classes.iter().copied().filter(|&f| matches!(class[f as usize], Class::Undetected | Class::Memory)).collect();
    let target_faults: Vec<(u32, Vec<Injection>)> = targets.iter().map(|&f| (f, run.injections[f as usize].clone())).collect();
    let mut first: Vec<i64> = vec![-1; targets.len()];
    let mut kept: Vec<Pattern> = Vec::new();
    let mut rng = Rng::new(options.seed);
    let random_started = Instant::now();
    for block in 0..options.random_blocks {
        let patterns: Vec<Pattern> = (0..WIDTH).map(|_| faultsim::random_pattern(model, &setup, &mut rng)).collect();
        let before: usize = first.iter().filter(|&&p| p >= 0).count();
        let mut block_first = vec![-1i64; targets.len()];
        for (i, &p) in first.iter().enumerate() {
            if p >= 0 {
                block_first[i] = 0;
            }
        }
        faultsim::grade(model, &setup, &observed, &patterns, &target_faults, options.threads, &mut block_first, 0);
        let mut useful: Vec<usize> = Vec::new();
        for i in 0..targets.len() {
            if first[i] < 0 && block_first[i] >= 0 {
                useful.push(block_first[i] as usize);
            }
        }
        useful.sort();
        useful.dedup();
        let base = kept.len();
        let mut renumber = HashMap::new();
        for (k, &p) in useful.iter().enumerate() {
            renumber.insert(p, base + k);
            kept.push(patterns[p].clone());
        }
        for i in 0..targets.len() {
            if first[i] < 0 && block_first[i] >= 0 {
                first[i] = renumber[&(block_first[i] as usize)] as i64;
            }
        }
        let after: usize = first.iter().filter(|&&p| p >= 0).count();
        log(&format!("random block {block}: {} new detections, {} patterns kept", after - before, useful.len()));
        if after - before < 20 {
            break;
        }
    }
    log(&format!("random patterns: {} kept, {} of {} capture targets detected ({:.0} s)",
        kept.len(), first.iter().filter(|&&p| p >= 0).count(), targets.len(), random_started.elapsed().as_secs_f64()));

    // Generator on the cones of what is left
    let mut generator_report = String::new();
    if let Some(generator) = &options.generator {
        let mut left: Vec<usize> = (0..targets.len()).filter(|&i| first[i] < 0 && capturable[targets[i] as usize]).collect();
        left.truncate(options.generator_sample);
        let generated = generate(model, &options, generator, &capture_held, &shadow, &left.iter().map(|&i| &target_faults[i]).collect::<Vec<_>>(),
            &setup, &mut rng, &mut generator_report)?;
        let offset = kept.len();
        let before: usize = first.iter().filter(|&&p| p >= 0).count();
        faultsim::grade(model, &setup, &observed, &generated, &target_faults, options.threads, &mut first, offset);
        let mut useful: Vec<usize> = first.iter().filter(|&&p| p >= offset as i64).map(|&p| p as usize - offset).collect();
        useful.sort();
        useful.dedup();
        let mut renumber = HashMap::new();
        for (k, &p) in useful.iter().enumerate() {
            renumber.insert(p + offset, offset + k);
            kept.push(generated[p].clone());
        }
        for p in first.iter_mut() {
            if *p >= offset as i64 {
                *p = renumber[&(*p as usize)] as i64;
            }
        }
        let after: usize = first.iter().filter(|&&p| p >= 0).count();
        log(&format!("generated patterns: {} read, {} kept, {} new detections", generated.len(), useful.len(), after - before));
        writeln!(generator_report, "generated {} kept {} new_detections {}", generated.len(), useful.len(), after - before).unwrap();
    }

    // Compaction: patterns in reverse order, each kept only if it is the last to detect something
    let detected_targets: Vec<usize> = (0..targets.len()).filter(|&i| first[i] >= 0).collect();
    let reversed: Vec<Pattern> = kept.iter().rev().cloned().collect();
    let subset: Vec<(u32, Vec<Injection>)> = detected_targets.iter().map(|&i| target_faults[i].clone()).collect();
    let mut reverse_first = vec![-1i64; subset.len()];
    faultsim::grade(model, &setup, &observed, &reversed, &subset, options.threads, &mut reverse_first, 0);
    let mut needed: Vec<usize> = reverse_first.iter().filter(|&&p| p >= 0).map(|&p| kept.len() - 1 - p as usize).collect();
    needed.sort();
    needed.dedup();
    let final_patterns: Vec<Pattern> = needed.iter().map(|&p| kept[p].clone()).collect();
    let mut final_first = vec![-1i64; targets.len()];
    faultsim::grade(model, &setup, &observed, &final_patterns, &target_faults, options.threads, &mut final_first, 0);
    let lost = (0..targets.len()).filter(|&i| first[i] >= 0 && final_first[i] < 0).count();
    if lost > 0 {
        return Err(format!("compaction lost {lost} detections"));
    }
    log(&format!("compaction: {} patterns of {} kept", final_patterns.len(), kept.len()));
    let mut pattern_of: Vec<i64> = vec![-1; fault_count];
    for (i, &f) in targets.iter().enumerate() {
        if final_first[i] >= 0 {
            class[f as usize] = Class::Atpg;
            pattern_of[f as usize] = final_first[i];
        }
    }

    // Classes of every fault from its representative
    let mut full_class = vec![Class::Undetected; fault_count];
    let mut full_pattern = vec![-1i64; fault_count];
    for f in 0..fault_count {
        let r = run.representative[f] as usize;
        full_class[f] = class_of(&class, f);
        full_pattern[f] = pattern_of[r];
    }
    let faults_after_chain_only = classes.iter().filter(|&&f| shiftable[f as usize] && class[f as usize] == Class::Atpg).count();
    writeln!(summary, "atpg_detected_reaching_chains {faults_after_chain_only}").unwrap();

    write_reports(&options, &checksum, model, &run, &classes, &full_class, &full_pattern, &final_patterns, &chain_list,
        &chain_expected, &test, &free_names, &setup, &mut summary, &generator_report)?;
    writeln!(summary, "wall_seconds {:.0}", started.elapsed().as_secs_f64()).unwrap();
    std::fs::write(format!("{}/summary.txt", options.out), &summary).map_err(|e| e.to_string())?;
    log(&format!("done in {:.0} s", started.elapsed().as_secs_f64()));
    Ok(())
}

fn is_logic(kind: model::CellKind) -> bool {
    use model::CellKind::*;
    matches!(kind, Comb | Flop | Latch | ClockGate)
}

// =============================================================================
// Generator: cone partitions as .bench, one process each
// =============================================================================

#[allow(clippy::too_many_arguments)]
fn generate(model: &Model, options: &Options, generator: &str, constants: &[Value], shadow: &[bool],
            left: &[&(u32, Vec<Injection>)], setup: &Setup, rng: &mut Rng, report: &mut String) -> Result<Vec<Pattern>, String> {
    let dir = format!("{}/generator", options.out);
    std::fs::create_dir_all(&dir).map_err(|e| e.to_string())?;
    // Clean observation points that the left faults reach
    let mut reached = vec![false; model.node_count()];
    let mut stack: Vec<u32> = left.iter().flat_map(|(_, inj)| inj.iter().map(|i| i.0)).collect();
    for &n in &stack {
        reached[n as usize] = true;
    }
    while let Some(n) = stack.pop() {
        for &next in model.fanouts(n) {
            if !reached[next as usize] {
                reached[next as usize] = true;
                stack.push(next);
            }
        }
    }
    let mut points: Vec<u32> = Vec::new();
    for (_, node) in &model.outputs {
        if *node != model::NO_NODE && reached[*node as usize] && !shadow[*node as usize] && constants[*node as usize].bit(0) == 2 {
            points.push(*node);
        }
    }
    for flop in &model.flops {
        let n = flop.capture;
        if reached[n as usize] && !shadow[n as usize] && constants[n as usize].bit(0) == 2 {
            points.push(n);
        }
    }
    points.sort();
    points.dedup();
    writeln!(report, "left {} observation_points {} partitions {}", left.len(), points.len(), options.partitions).unwrap();
    log(&format!("generator: {} faults left, {} observation points in {} partitions", left.len(), points.len(), options.partitions));
    if points.is_empty() {
        return Ok(Vec::new());
    }
    let per = points.len().div_ceil(options.partitions);
    let mut jobs = Vec::new();
    for (index, part) in points.chunks(per).enumerate() {
        let inputs = write_bench(model, constants, part, &format!("{dir}/part{index}.bench"))?;
        jobs.push((index, inputs));
    }
    // Single-threaded processes, several at once
    let next = std::sync::atomic::AtomicUsize::new(0);
    let results: Vec<Result<(usize, String), String>> = std::thread::scope(|scope| {
        let handles: Vec<_> = (0..options.jobs.max(1))
            .map(|_| {
                let (jobs, next, dir) = (&jobs, &next, &dir);
                scope.spawn(move || {
                    let mut out = Vec::new();
                    loop {
                        let j = next.fetch_add(1, std::sync::atomic::Ordering::Relaxed);
                        if j >= jobs.len() {
                            break;
                        }
                        let index = jobs[j].0;
                        let started = Instant::now();
                        let status = std::process::Command::new("/usr/bin/time")
                            .args(["-f", "%e %M", "-o", &format!("{dir}/part{index}.time"), generator, "atpg",
                                &format!("{dir}/part{index}.bench"), "-o", &format!("{dir}/part{index}.test"),
                                "--seed", &options.seed.to_string()])
                            .stdout(std::fs::File::create(format!("{dir}/part{index}.log")).unwrap())
                            .stderr(std::process::Stdio::null())
                            .status();
                        out.push(match status {
                            Ok(s) if s.success() => {
                                let time = std::fs::read_to_string(format!("{dir}/part{index}.time")).unwrap_or_default();
                                Ok((index, format!("{} {:.1}", time.trim(), started.elapsed().as_secs_f64())))
                            }
                            Ok(s) => Err(format!("generator on part{index} ended with {s}")),
                            Err(e) => Err(format!("generator on part{index}: {e}")),
                        });
                    }
                    out
                })
            })
            .collect();
        handles.into_iter().flat_map(|h| h.join().unwrap()).collect()
    });
    let mut patterns = Vec::new();
    let mut rows = BTreeMap::new();
    for result in results {
        let (index, time) = result?;
        rows.insert(index, time);
    }
    for (index, inputs) in &jobs {
        let fields: Vec<&str> = rows[index].split_whitespace().collect();
        let text = std::fs::read_to_string(format!("{dir}/part{index}.test")).map_err(|e| e.to_string())?;
        let mut count = 0usize;
        for line in text.lines() {
            let line = line.trim();
            if line.is_empty() || line.starts_with('*') {
                continue;
            }
            let bits = line.split(':').last().unwrap().trim();
            if bits.len() != inputs.len() {
                return Err(format!("part{index}.test: a pattern of {} bits for {} inputs", bits.len(), inputs.len()));
            }
            if count >= options.pattern_cap {
                break;
            }
            count += 1;
            let mut pattern = faultsim::random_pattern(model, setup, rng);
            let state_index: HashMap<u32, usize> = model.flops.iter().enumerate().map(|(i, f)| (f.state, i)).collect();
            for (bit, &node) in bits.chars().zip(inputs.iter()) {
                let value = (bit == '1') as u8;
                if let Some(&i) = state_index.get(&node) {
                    pattern.states[i] = value;
                } else if let Some(i) = setup.free_pins.iter().position(|&p| p == node) {
                    pattern.pins[i] = value;
                }
            }
            patterns.push(pattern);
        }
        let log_text = std::fs::read_to_string(format!("{dir}/part{index}.log")).unwrap_or_default();
        let kept_line = log_text.lines().find(|l| l.starts_with("Kept")).unwrap_or("").to_string();
        writeln!(report, "part{index} inputs {} patterns {count} seconds {} max_rss_kb {} | {}", inputs.len(),
            fields.first().unwrap_or(&"?"), fields.get(1).unwrap_or(&"?"), kept_line).unwrap();
    }
    Ok(patterns)
}

// The fanin cone of the points as .bench; returns its inputs in file order
fn write_bench(model: &Model, constants: &[Value], points: &[u32], path: &str) -> Result<Vec<u32>, String> {
    let mut inside = vec![false; model.node_count()];
    let mut stack: Vec<u32> = points.to_vec();
    for &p in points {
        inside[p as usize] = true;
    }
    while let Some(n) = stack.pop() {
        if constants[n as usize].bit(0) != 2 {
            continue;
        }
        for &f in model.fanins(n) {
            if !inside[f as usize] {
                inside[f as usize] = true;
                stack.push(f);
            }
        }
    }
    let name = |n: u32| -> String {
        match constants[n as usize].bit(0) {
            0 => "gnd".into(),
            1 => "vdd".into(),
            _ => format!("n{n}"),
        }
    };
    let mut text = String::new();
    let mut inputs = Vec::new();
    for n in 0..model.node_count() as u32 {
        if inside[n as usize] && model.program_of[n as usize] == u32::MAX && constants[n as usize].bit(0) == 2 {
            writeln!(text, "INPUT(n{n})").unwrap();
            inputs.push(n);
        }
    }
    for &p in points {
        writeln!(text, "OUTPUT(n{p})").unwrap();
    }
    let mut temp = 0usize;
    for &n in &model.order {
        if !inside[n as usize] || constants[n as usize].bit(0) != 2 {
            continue;
        }
        let fanins = model.fanins(n);
        let mut stack: Vec<String> = Vec::new();
        let code = &model.programs[model.program_of[n as usize] as usize];
        let mut fresh = |text: &mut String, gate: String| -> String {
            temp += 1;
            let t = format!("t{temp}");
            writeln!(text, "{t} = {gate}").unwrap();
            t
        };
        for instr in code {
            match instr {
                model::Instr::Load(slot) => stack.push(name(fanins[*slot as usize])),
                model::Instr::Const(v) => stack.push(if *v == 1 { "vdd".into() } else { "gnd".into() }),
                model::Instr::Not => {
                    let a = stack.pop().unwrap();
                    let t = fresh(&mut text, format!("NOT({a})"));
                    stack.push(t);
                }
                model::Instr::And(k) | model::Instr::Or(k) => {
                    let args: Vec<String> = stack.split_off(stack.len() - *k as usize);
                    let op = if matches!(instr, model::Instr::And(_)) { "AND" } else { "OR" };
                    let t = fresh(&mut text, format!("{op}({})", args.join(", ")));
                    stack.push(t);
                }
                model::Instr::Xor => {
                    let b = stack.pop().unwrap();
                    let a = stack.pop().unwrap();
                    let t = fresh(&mut text, format!("XOR({a}, {b})"));
                    stack.push(t);
                }
                model::Instr::Mux => {
                    let when1 = stack.pop().unwrap();
                    let when0 = stack.pop().unwrap();
                    let select = stack.pop().unwrap();
                    let inverse = fresh(&mut text, format!("NOT({select})"));
                    let a = fresh(&mut text, format!("AND({inverse}, {when0})"));
                    let b = fresh(&mut text, format!("AND({select}, {when1})"));
                    let t = fresh(&mut text, format!("OR({a}, {b})"));
                    stack.push(t);
                }
            }
        }
        let result = stack.pop().unwrap();
        writeln!(text, "n{n} = BUF({result})").unwrap();
    }
    std::fs::write(path, text).map_err(|e| format!("{path}: {e}"))?;
    Ok(inputs)
}

// =============================================================================
// Reports and pattern file
// =============================================================================

#[allow(clippy::too_many_arguments)]
fn write_reports(options: &Options, checksum: &str, model: &Model, run: &Run, classes: &[u32], class: &[Class], pattern_of: &[i64],
                 patterns: &[Pattern], chain_list: &[chains::Chain], chain_expected: &[Vec<u8>],
                 test: &faultsim::ChainTest, free_names: &[String], setup: &Setup, summary: &mut String,
                 generator_report: &str) -> Result<(), String> {
    let out = &options.out;
    let write = |name: &str, text: &str| std::fs::write(format!("{out}/{name}"), text).map_err(|e| format!("{name}: {e}"));
    let all = class.len();
    let order = [Class::Atpg, Class::Chain, Class::Tied, Class::Unused, Class::Redundant, Class::Memory, Class::Reset, Class::Undetected];

    // By class, on the full list and on the collapsed one
    let mut report = String::new();
    writeln!(report, "# Generated by dft/ (dft atpg) from {}", options.netlist).unwrap();
    writeln!(report, "# revision {}, netlist SHA-256 {checksum}", options.revision).unwrap();
    writeln!(report, "stuck-at faults on every pin of every logic cell: {all}; collapsed by equivalence: {}", classes.len()).unwrap();
    writeln!(report).unwrap();
    writeln!(report, "{:<14} {:>9} {:>8} {:>10} {:>8}", "class", "faults", "%", "collapsed", "%").unwrap();
    for c in order {
        let n = class.iter().filter(|&&k| k == c).count();
        let m = classes.iter().filter(|&&f| class[f as usize] == c).count();
        writeln!(report, "{:<14} {:>9} {:>8.2} {:>10} {:>8.2}", c.label(), n, 100.0 * n as f64 / all as f64, m,
            100.0 * m as f64 / classes.len() as f64).unwrap();
    }
    let detected = class.iter().filter(|c| c.detected()).count();
    let untestable = class.iter().filter(|c| c.untestable()).count();
    let test_coverage = 100.0 * detected as f64 / (all - untestable) as f64;
    let fault_coverage = 100.0 * detected as f64 / all as f64;
    let c_detected = classes.iter().filter(|&&f| class[f as usize].detected()).count();
    let c_untestable = classes.iter().filter(|&&f| class[f as usize].untestable()).count();
    let c_test = 100.0 * c_detected as f64 / (classes.len() - c_untestable) as f64;
    writeln!(report).unwrap();
    writeln!(report, "test coverage  {:.2}% (collapsed {:.2}%)", test_coverage, c_test).unwrap();
    writeln!(report, "fault coverage {:.2}%", fault_coverage).unwrap();
    writeln!(report, "patterns       {}", patterns.len()).unwrap();

    // By unit
    let mut units: BTreeMap<String, [usize; 8]> = BTreeMap::new();
    for f in 0..all {
        let site = &model.sites[fault_site(f as u32)];
        let unit = model.cells[site.cell as usize].unit.clone();
        let k = order.iter().position(|&c| c == class[f]).unwrap();
        units.entry(unit).or_insert([0; 8])[k] += 1;
    }
    writeln!(report).unwrap();
    writeln!(report, "{:<22} {:>8} {:>8} {:>8} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>8}", "unit", "faults", "DT-ATPG",
        "DT-CHAIN", "UT-T", "UT-U", "UT-R", "BL-M", "BL-R", "ND", "test%").unwrap();
    for (unit, counts) in &units {
        let total: usize = counts.iter().sum();
        let det = counts[0] + counts[1];
        let ut = counts[2] + counts[3] + counts[4];
        writeln!(report, "{:<22} {:>8} {:>8} {:>8} {:>6} {:>6} {:>6} {:>6} {:>6} {:>6} {:>8.2}", unit, total, counts[0], counts[1],
            counts[2], counts[3], counts[4], counts[5], counts[6], counts[7],
            if total > ut { 100.0 * det as f64 / (total - ut) as f64 } else { 100.0 }).unwrap();
    }
    write("coverage.rpt", &report)?;
    print!("{report}");
    writeln!(summary, "test_coverage {:.4}", test_coverage).unwrap();
    writeln!(summary, "fault_coverage {:.4}", fault_coverage).unwrap();
    writeln!(summary, "patterns {}", patterns.len()).unwrap();
    for c in order {
        writeln!(summary, "class {} {}", c.label(), class.iter().filter(|&&k| k == c).count()).unwrap();
    }
    summary.push_str(generator_report);

    // Every fault
    let mut text = String::new();
    writeln!(text, "# Generated by dft/ (dft atpg) from {}", options.netlist).unwrap();
    writeln!(text, "# revision {}, netlist SHA-256 {checksum}", options.revision).unwrap();
    writeln!(text, "# id instance pin direction stuck class representative pattern unit").unwrap();
    for f in 0..all {
        let site = &model.sites[fault_site(f as u32)];
        let cell = &model.cells[site.cell as usize];
        let detection = match class[f] {
            Class::Atpg => pattern_of[f].to_string(),
            Class::Chain => "chain".into(),
            _ => "-".into(),
        };
        writeln!(text, "{f} {} {} {} {} {} {} {} {}", cell.name, site.pin, if site.output { "out" } else { "in" },
            fault_value(f as u32), class[f].label(), run.representative[f], detection, cell.unit.replace(' ', "_")).unwrap();
    }
    write("faults.txt", &text)?;

    // Sample of detected faults, over the whole list
    let detected_ids: Vec<usize> = (0..all).filter(|&f| class[f].detected()).collect();
    let mut rng = Rng::new(options.seed ^ 0x5eed);
    let mut chosen = HashSet::new();
    let wanted = options.sample.min(detected_ids.len());
    while chosen.len() < wanted {
        chosen.insert(detected_ids[(rng.next() % detected_ids.len() as u64) as usize]);
    }
    let mut sample: Vec<usize> = chosen.into_iter().collect();
    sample.sort();
    let mut text = String::new();
    writeln!(text, "# Generated by dft/ (dft atpg): detected faults drawn at random with seed {}", options.seed).unwrap();
    writeln!(text, "netlist_sha256 {checksum}").unwrap();
    writeln!(text, "# id instance pin direction stuck class pattern branch_of_good_stem").unwrap();
    for &f in &sample {
        let site = &model.sites[fault_site(f as u32)];
        let cell = &model.cells[site.cell as usize];
        let branch = !site.output && site.net.map_or(false, |n| model.net_loads[n as usize].len() > 1);
        writeln!(text, "{f} {} {} {} {} {} {} {}", cell.name, site.pin, if site.output { "out" } else { "in" },
            fault_value(f as u32), class[f].label(), if class[f] == Class::Chain { "chain".into() } else { pattern_of[f].to_string() },
            branch as u8).unwrap();
    }
    write("sample.txt", &text)?;

    // Patterns with the fault-free responses
    let mut text = String::new();
    writeln!(text, "# Generated by dft/ (dft atpg) from {}", options.netlist).unwrap();
    writeln!(text, "design {}", "brubru").unwrap();
    writeln!(text, "revision {}", options.revision).unwrap();
    writeln!(text, "netlist_sha256 {checksum}").unwrap();
    writeln!(text, "clock {}", options.clock).unwrap();
    writeln!(text, "scan_enable {}", options.scan_enable).unwrap();
    for (name, value) in &options.fixed {
        writeln!(text, "fixed {name} {value}").unwrap();
    }
    for name in &options.resets {
        writeln!(text, "fixed {name} 1").unwrap();
    }
    writeln!(text, "inputs {}", free_names.join(" ")).unwrap();
    let outputs: Vec<&(String, u32)> = model.outputs.iter().filter(|(_, n)| *n != model::NO_NODE).collect();
    writeln!(text, "outputs {}", outputs.iter().map(|(n, _)| n.as_str()).collect::<Vec<_>>().join(" ")).unwrap();
    for (k, chain) in chain_list.iter().enumerate() {
        writeln!(text, "chain {k} {} {} {}", chain.scan_in, chain.scan_out, chain.flops.len()).unwrap();
        for (position, &f) in chain.flops.iter().enumerate() {
            writeln!(text, "cell {k} {position} {} {} {}", chain.in_parity[position], chain.out_parity[position],
                model.cells[model.flops[f].cell as usize].name).unwrap();
        }
    }
    writeln!(text, "chaintest {}", test.cycles).unwrap();
    for k in 0..chain_list.len() {
        let ins: String = (0..test.cycles).map(|c| char::from(b'0' + faultsim::chain_bit(k, c))).collect();
        let outs: String = (0..test.cycles).map(|c| bit_char(chain_expected[c][k])).collect();
        writeln!(text, "chaintest_in {k} {ins}").unwrap();
        writeln!(text, "chaintest_out {k} {outs}").unwrap();
    }
    writeln!(text, "patterns {}", patterns.len()).unwrap();
    for (block_index, block) in patterns.chunks(WIDTH).enumerate() {
        let (good, _) = faultsim::good_block(model, setup, block);
        for (lane, pattern) in block.iter().enumerate() {
            writeln!(text, "pattern {}", block_index * WIDTH + lane).unwrap();
            for (k, chain) in chain_list.iter().enumerate() {
                let bits: String = chain.flops.iter().map(|&f| char::from(b'0' + pattern.states[f])).collect();
                writeln!(text, "load {k} {bits}").unwrap();
            }
            writeln!(text, "force {}", pattern.pins.iter().map(|&b| char::from(b'0' + b)).collect::<String>()).unwrap();
            writeln!(text, "strobe {}", outputs.iter().map(|(_, n)| bit_char(good[*n as usize].bit(lane))).collect::<String>()).unwrap();
            for (k, chain) in chain_list.iter().enumerate() {
                let bits: String = chain.flops.iter().map(|&f| bit_char(good[model.flops[f].capture as usize].bit(lane))).collect();
                writeln!(text, "unload {k} {bits}").unwrap();
            }
        }
    }
    write("patterns.txt", &text)?;
    Ok(())
}

fn bit_char(bit: u8) -> char {
    match bit {
        0 => '0',
        1 => '1',
        _ => 'X',
    }
}

#[allow(clippy::too_many_arguments)]
fn chain_test(model: &Model, run: &Run, targets: &[u32], setup: &Setup, test: &faultsim::ChainTest, expected: &Vec<Vec<u8>>,
              seen: &[bool], constants: &[Value], threads: usize, power_up: u8) -> HashSet<u32> {
    let groups: Vec<&[u32]> = targets.chunks(WIDTH).collect();
    let next = std::sync::atomic::AtomicUsize::new(0);
    let hits: Vec<u32> = std::thread::scope(|scope| {
        let handles: Vec<_> = (0..threads)
            .map(|_| {
                let (groups, next) = (&groups, &next);
                scope.spawn(move || {
                    let mut out = Vec::new();
                    loop {
                        let g = next.fetch_add(1, std::sync::atomic::Ordering::Relaxed);
                        if g >= groups.len() {
                            break;
                        }
                        let lanes: Vec<Vec<Injection>> = groups[g].iter().map(|&f| run.injections[f as usize].clone()).collect();
                        let order = faultsim::chain_order(model, seen, constants, &lanes);
                        let (_, detected) = faultsim::chain_run(model, setup, test, &lanes, Some(expected), &order, power_up);
                        for (lane, &f) in groups[g].iter().enumerate() {
                            if detected[lane / 64] >> (lane % 64) & 1 == 1 {
                                out.push(f);
                            }
                        }
                    }
                    out
                })
            })
            .collect();
        handles.into_iter().flat_map(|h| h.join().unwrap()).collect()
    });
    hits.into_iter().collect()
}
