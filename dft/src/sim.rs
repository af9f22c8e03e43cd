// =============================================================================
// sim.rs: three-valued bit-parallel evaluation
// =============================================================================

use crate::model::{Instr, Model, OUTPUT_SLOT};

pub const LANES: usize = 4;
pub const WIDTH: usize = 64 * LANES;

// A bit is 1 where `one` is set, 0 where `zero` is set, unknown where neither
#[derive(Clone, Copy, PartialEq, Eq, Debug, Default)]
pub struct Value {
    pub one: [u64; LANES],
    pub zero: [u64; LANES],
}

impl Value {
    pub const UNKNOWN: Value = Value { one: [0; LANES], zero: [0; LANES] };
    pub const ZERO: Value = Value { one: [0; LANES], zero: [!0; LANES] };
    pub const ONE: Value = Value { one: [!0; LANES], zero: [0; LANES] };

    pub fn constant(value: u8) -> Value {
        match value {
            0 => Value::ZERO,
            1 => Value::ONE,
            _ => Value::UNKNOWN,
        }
    }
    #[inline]
    pub fn not(self) -> Value {
        Value { one: self.zero, zero: self.one }
    }
    #[inline]
    pub fn and(self, other: Value) -> Value {
        let mut out = Value::default();
        for i in 0..LANES {
            out.one[i] = self.one[i] & other.one[i];
            out.zero[i] = self.zero[i] | other.zero[i];
        }
        out
    }
    #[inline]
    pub fn or(self, other: Value) -> Value {
        let mut out = Value::default();
        for i in 0..LANES {
            out.one[i] = self.one[i] | other.one[i];
            out.zero[i] = self.zero[i] & other.zero[i];
        }
        out
    }
    #[inline]
    pub fn xor(self, other: Value) -> Value {
        let mut out = Value::default();
        for i in 0..LANES {
            out.one[i] = (self.one[i] & other.zero[i]) | (self.zero[i] & other.one[i]);
            out.zero[i] = (self.one[i] & other.one[i]) | (self.zero[i] & other.zero[i]);
        }
        out
    }
    #[inline]
    pub fn mux(select: Value, when0: Value, when1: Value) -> Value {
        let mut out = Value::default();
        for i in 0..LANES {
            out.one[i] = (select.one[i] & when1.one[i]) | (select.zero[i] & when0.one[i]) | (when0.one[i] & when1.one[i]);
            out.zero[i] =
                (select.one[i] & when1.zero[i]) | (select.zero[i] & when0.zero[i]) | (when0.zero[i] & when1.zero[i]);
        }
        out
    }
    // Lanes in `mask` take `value` (0 or 1)
    #[inline]
    pub fn force(self, mask: &[u64; LANES], value: u8) -> Value {
        let mut out = self;
        for i in 0..LANES {
            if value == 1 {
                out.one[i] |= mask[i];
                out.zero[i] &= !mask[i];
            } else {
                out.zero[i] |= mask[i];
                out.one[i] &= !mask[i];
            }
        }
        out
    }
    // Lanes where both are known and differ
    #[inline]
    pub fn differs(self, other: Value) -> [u64; LANES] {
        let mut out = [0; LANES];
        for i in 0..LANES {
            out[i] = (self.one[i] & other.zero[i]) | (self.zero[i] & other.one[i]);
        }
        out
    }
    pub fn bit(&self, lane: usize) -> u8 {
        let (word, bit) = (lane / 64, lane % 64);
        if self.one[word] >> bit & 1 == 1 {
            1
        } else if self.zero[word] >> bit & 1 == 1 {
            0
        } else {
            2
        }
    }
    pub fn set_bit(&mut self, lane: usize, value: u8) {
        let (word, bit) = (lane / 64, lane % 64);
        self.one[word] &= !(1 << bit);
        self.zero[word] &= !(1 << bit);
        match value {
            1 => self.one[word] |= 1 << bit,
            0 => self.zero[word] |= 1 << bit,
            _ => {}
        }
    }
}

#[inline]
pub fn run(code: &[Instr], inputs: &[Value]) -> Value {
    let mut stack: [Value; 16] = [Value::UNKNOWN; 16];
    let mut top = 0usize;
    for instr in code {
        match *instr {
            Instr::Load(slot) => {
                stack[top] = inputs[slot as usize];
                top += 1;
            }
            Instr::Const(value) => {
                stack[top] = Value::constant(value);
                top += 1;
            }
            Instr::Not => stack[top - 1] = stack[top - 1].not(),
            Instr::And(count) => {
                let count = count as usize;
                let mut value = stack[top - count];
                for k in top - count + 1..top {
                    value = value.and(stack[k]);
                }
                top -= count;
                stack[top] = value;
                top += 1;
            }
            Instr::Or(count) => {
                let count = count as usize;
                let mut value = stack[top - count];
                for k in top - count + 1..top {
                    value = value.or(stack[k]);
                }
                top -= count;
                stack[top] = value;
                top += 1;
            }
            Instr::Xor => {
                stack[top - 2] = stack[top - 2].xor(stack[top - 1]);
                top -= 1;
            }
            Instr::Mux => {
                stack[top - 3] = Value::mux(stack[top - 3], stack[top - 2], stack[top - 1]);
                top -= 2;
            }
        }
    }
    stack[0]
}

// One node from the given values, with forced lanes on its inputs and output
#[inline]
pub fn eval_node(model: &Model, node: u32, values: &[Value], forces: &[(u8, [u64; LANES], u8)]) -> Value {
    let fanins = model.fanins(node);
    let mut inputs: [Value; 8] = [Value::UNKNOWN; 8];
    for (slot, &f) in fanins.iter().enumerate() {
        inputs[slot] = values[f as usize];
    }
    for (slot, mask, value) in forces {
        if *slot != OUTPUT_SLOT {
            inputs[*slot as usize] = inputs[*slot as usize].force(mask, *value);
        }
    }
    let mut out = run(&model.programs[model.program_of[node as usize] as usize], &inputs[..fanins.len()]);
    for (slot, mask, value) in forces {
        if *slot == OUTPUT_SLOT {
            out = out.force(mask, *value);
        }
    }
    out
}

// Every node in level order; inputs must already hold their values
pub fn evaluate(model: &Model, values: &mut [Value]) {
    for &node in &model.order {
        values[node as usize] = eval_node(model, node, values, &[]);
    }
}
