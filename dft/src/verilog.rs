// =============================================================================
// verilog.rs: flat gate-level netlist reader
// =============================================================================

#[derive(Clone, Debug)]
pub struct Port {
    pub output: bool,
    pub bits: Vec<String>,
}

#[derive(Clone, Debug)]
pub struct Instance {
    pub name: String,
    pub cell: String,
    pub pins: Vec<(String, Vec<String>)>,
}

#[derive(Clone, Debug, Default)]
pub struct Module {
    pub name: String,
    pub ports: Vec<Port>,
    pub instances: Vec<Instance>,
    pub assigns: Vec<(String, String)>,
}

#[derive(Clone, Debug, PartialEq)]
enum Token {
    Word(String),
    Symbol(char),
}

fn tokenize(text: &str) -> Result<Vec<Token>, String> {
    let chars: Vec<char> = text.chars().collect();
    let mut tokens = Vec::new();
    let mut index = 0;
    while index < chars.len() {
        let c = chars[index];
        if c.is_whitespace() {
            index += 1;
        } else if c == '/' && chars.get(index + 1) == Some(&'/') {
            while index < chars.len() && chars[index] != '\n' {
                index += 1;
            }
        } else if c == '/' && chars.get(index + 1) == Some(&'*') {
            index += 2;
            while index + 1 < chars.len() && !(chars[index] == '*' && chars[index + 1] == '/') {
                index += 1;
            }
            index += 2;
        } else if c == '\\' {
            let start = index + 1;
            while index < chars.len() && !chars[index].is_whitespace() {
                index += 1;
            }
            tokens.push(Token::Word(chars[start..index].iter().collect()));
        } else if c.is_alphanumeric() || c == '_' || c == '$' || c == '\'' {
            let start = index;
            while index < chars.len() && (chars[index].is_alphanumeric() || "_$'".contains(chars[index])) {
                index += 1;
            }
            tokens.push(Token::Word(chars[start..index].iter().collect()));
        } else if "()[]{},;.:=#".contains(c) {
            tokens.push(Token::Symbol(c));
            index += 1;
        } else {
            return Err(format!("unexpected character '{c}'"));
        }
    }
    Ok(tokens)
}

struct Reader {
    tokens: Vec<Token>,
    position: usize,
}

impl Reader {
    fn peek(&self) -> Option<&Token> {
        self.tokens.get(self.position)
    }
    fn next(&mut self) -> Result<Token, String> {
        let token = self.tokens.get(self.position).cloned().ok_or("netlist ends early")?;
        self.position += 1;
        Ok(token)
    }
    fn word(&mut self) -> Result<String, String> {
        match self.next()? {
            Token::Word(word) => Ok(word),
            other => Err(format!("expected a name, found {other:?} at token {}", self.position)),
        }
    }
    fn expect(&mut self, symbol: char) -> Result<(), String> {
        match self.next()? {
            Token::Symbol(c) if c == symbol => Ok(()),
            other => Err(format!("expected '{symbol}', found {other:?} at token {}", self.position)),
        }
    }
    fn is(&self, symbol: char) -> bool {
        self.peek() == Some(&Token::Symbol(symbol))
    }
    fn range(&mut self) -> Result<Option<(i64, i64)>, String> {
        if !self.is('[') {
            return Ok(None);
        }
        self.expect('[')?;
        let high = self.word()?.parse::<i64>().map_err(|e| e.to_string())?;
        self.expect(':')?;
        let low = self.word()?.parse::<i64>().map_err(|e| e.to_string())?;
        self.expect(']')?;
        Ok(Some((high, low)))
    }

    // One net expression: a name, a bit, a constant or a concatenation, MSB first
    fn nets(&mut self, widths: &std::collections::HashMap<String, (i64, i64)>) -> Result<Vec<String>, String> {
        if self.is('{') {
            self.expect('{')?;
            let mut bits = Vec::new();
            loop {
                bits.extend(self.nets(widths)?);
                if self.is(',') {
                    self.expect(',')?;
                } else {
                    break;
                }
            }
            self.expect('}')?;
            return Ok(bits);
        }
        let name = self.word()?;
        if let Some(tick) = name.find('\'') {
            let width: usize = name[..tick].parse().map_err(|_| format!("constant {name}"))?;
            let digits = &name[tick + 2..];
            let value = u64::from_str_radix(digits, if name.as_bytes()[tick + 1] == b'h' { 16 } else { 2 })
                .map_err(|_| format!("constant {name}"))?;
            return Ok((0..width).rev().map(|bit| format!("1'b{}", (value >> bit) & 1)).collect());
        }
        if self.is('[') {
            self.expect('[')?;
            let high = self.word()?;
            if self.is(':') {
                self.expect(':')?;
                let low = self.word()?;
                self.expect(']')?;
                let (high, low): (i64, i64) = (high.parse().unwrap(), low.parse().unwrap());
                let step = if high >= low { -1 } else { 1 };
                let mut bits = Vec::new();
                let mut bit = high;
                loop {
                    bits.push(format!("{name}[{bit}]"));
                    if bit == low {
                        break;
                    }
                    bit += step;
                }
                return Ok(bits);
            }
            self.expect(']')?;
            return Ok(vec![format!("{name}[{high}]")]);
        }
        if let Some(&(high, low)) = widths.get(&name) {
            let step = if high >= low { -1 } else { 1 };
            let mut bits = Vec::new();
            let mut bit = high;
            loop {
                bits.push(format!("{name}[{bit}]"));
                if bit == low {
                    break;
                }
                bit += step;
            }
            return Ok(bits);
        }
        Ok(vec![name])
    }
}

pub fn parse(path: &str, text: &str) -> Result<Module, String> {
    let mut reader = Reader { tokens: tokenize(text).map_err(|e| format!("{path}: {e}"))?, position: 0 };
    let mut module = Module::default();
    let mut widths = std::collections::HashMap::new();
    if reader.word()? != "module" {
        return Err(format!("{path}: no module"));
    }
    module.name = reader.word()?;
    while !reader.is(';') {
        reader.next()?;
    }
    reader.expect(';')?;
    loop {
        let keyword = reader.word().map_err(|e| format!("{path}: {e}"))?;
        match keyword.as_str() {
            "endmodule" => break,
            "input" | "output" | "inout" | "wire" => {
                let range = reader.range()?;
                loop {
                    let name = reader.word()?;
                    let bits = match range {
                        Some((high, low)) => {
                            widths.insert(name.clone(), (high, low));
                            let step = if high >= low { -1 } else { 1 };
                            let mut bits = Vec::new();
                            let mut bit = high;
                            loop {
                                bits.push(format!("{name}[{bit}]"));
                                if bit == low {
                                    break;
                                }
                                bit += step;
                            }
                            bits
                        }
                        None => vec![name.clone()],
                    };
                    if keyword != "wire" {
                        module.ports.push(Port { output: keyword == "output", bits });
                    }
                    if reader.is(',') {
                        reader.expect(',')?;
                    } else {
                        break;
                    }
                }
                reader.expect(';')?;
            }
            "assign" => {
                let left = reader.nets(&widths)?;
                reader.expect('=')?;
                let right = reader.nets(&widths)?;
                reader.expect(';')?;
                if left.len() != right.len() {
                    return Err(format!("{path}: assign of unequal widths"));
                }
                module.assigns.extend(left.into_iter().zip(right));
            }
            cell => {
                let name = reader.word()?;
                reader.expect('(')?;
                let mut pins = Vec::new();
                while !reader.is(')') {
                    reader.expect('.')?;
                    let pin = reader.word()?;
                    reader.expect('(')?;
                    let nets = if reader.is(')') { Vec::new() } else { reader.nets(&widths)? };
                    reader.expect(')')?;
                    pins.push((pin, nets));
                    if reader.is(',') {
                        reader.expect(',')?;
                    }
                }
                reader.expect(')')?;
                reader.expect(';')?;
                module.instances.push(Instance { name, cell: cell.to_string(), pins });
            }
        }
    }
    Ok(module)
}
